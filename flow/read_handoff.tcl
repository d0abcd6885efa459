# Integrator's read of the hand-off views

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir [file normalize $::env(READ_WORK_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(READ_MODE)
set corner $::env(READ_CORNER)
set view $::env(READ_VIEW)
file mkdir $work_dir
puts "read: $view view, $mode mode, $corner"

# Worst slack of the paths that a set of options picks, or nothing where there is no such path
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Print the port slack of the design as read, setup and hold into the inputs and out of the outputs
proc report_port_slack {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  puts "read: figure input_setup [worst_path_slack -from $inputs -path_delay max]"
  puts "read: figure input_hold [worst_path_slack -from $inputs -path_delay min]"
  puts "read: figure output_setup [worst_path_slack -to $outputs -path_delay max]"
  puts "read: figure output_hold [worst_path_slack -to $outputs -path_delay min]"

  # Print the worst slack of every port, so that each port of the view can be held to the block's
  foreach port [get_ports -quiet [concat $inputs $outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check path_delay} {setup max hold min} {
      set paths [find_timing_paths $side $port -path_delay $path_delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "read: port $name $direction $check - -"
        continue
      }
      set path [lindex $paths 0]
      set far [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
      puts [format "read: port %s %s %s %.2f %s" $name $direction $check [get_property $path slack] [get_full_name $far]]
    }
  }

  # Write the worst port paths of each kind for the record
  set report $::work_dir/ports.rpt
  report_checks -from $inputs -path_delay max -digits 1 > $report
  report_checks -from $inputs -path_delay min -digits 1 >> $report
  report_checks -to $outputs -path_delay max -digits 1 >> $report
  report_checks -to $outputs -path_delay min -digits 1 >> $report
}

# Ports that the register map leaves idle, which no path passes: unread write data and htrans[0], and
# read data bits that are always zero
set idle_ports {ahb_htrans[0] ahb_hwdata[28] ahb_hwdata[29] ahb_hwdata[30] ahb_hwdata[31]
  ahb_hrdata[28] ahb_hrdata[29] ahb_hrdata[30] ahb_hrdata[31]}

# core_rst_n is asynchronous, bounded by a maximum delay from its port and without an input delay. The
# view checks it against both clocks, and the timer lists its pin on the cell as unconstrained.
set asynchronous_pins {u_engine/core_rst_n}

# Stop on an endpoint that no constraint reaches, the idle ports and the asynchronous reset aside
proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set unconstrained {}
  foreach line [regexp -all -line -inline {^  \S+$} $text] {
    if {[string trim $line] ni [concat $::idle_ports $::asynchronous_pins]} {
      lappend unconstrained [string trim $line]
    }
  }
  puts "read: figure unconstrained [llength $unconstrained]"
  if {[llength $unconstrained] > 0} {
    puts [join [lrange $unconstrained 0 19] \n]
    error "read: [llength $unconstrained] endpoints are unconstrained"
  }
}

# Read the kit's cell libraries of the corner, the macros' typical views with them
set liberty_dir $platform_dir/lib/NLDM
set kit_libs [lsort [concat \
  [glob $liberty_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib*] \
  [glob $liberty_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]]]
lappend kit_libs $liberty_dir/fakeregfile_64x64.lib $liberty_dir/fakeram7_64x28.lib

# Read the ports of the hand-off netlist
set file [open $handoff_dir/hurley_ssbi.v]
set netlist_head [read $file 8192]
close $file
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist_head] {
  dict set ports $name [list $direction [string trim $range]]
}
puts "read: figure netlist_ports [dict size $ports]"

if {$view eq "block"} {
  # Read the kit's technology, cells and macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$lef.lef
  }

  # Time the netlist flat on its parasitics with the mode's constraints, as the block's own timing
  foreach lib $kit_libs {
    read_liberty $lib
  }
  read_verilog $handoff_dir/hurley_ssbi.v
  link_design hurley_ssbi
  read_spef $handoff_dir/spef/hurley_ssbi_$corner.spef
  read_sdc $handoff_dir/sdc/hurley_ssbi.$mode.sdc
  write_sdc -digits 3 $work_dir/constraints.sdc
  check_constrained
  puts "read: figure setup [format %.1f [worst_slack -max]]"
  puts "read: figure setup_tns [format %.1f [total_negative_slack -max]]"
  puts "read: figure hold [format %.1f [worst_slack -min]]"
  foreach clock [all_clocks] {
    puts "read: figure setup_[get_name $clock] [worst_path_slack -path_group [get_name $clock] -path_delay max]"
  }

  # Time the ports without the credit of the clock path that a launching or capturing register shares with the
  # port budgets' reference register. No register of the chip shares that path, and a timing view can't carry it.
  set sta_crpr_enabled 0
  report_port_slack
} else {
  # Read the abstract over the kit's technology
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $handoff_dir/hurley_ssbi.lef
  set master [[ord::get_db] findMaster hurley_ssbi]
  if {$master eq "NULL"} {
    error "read: the abstract holds no hurley_ssbi"
  }
  puts [format "read: abstract %.3f x %.3f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  # Read the timing view of the mode and corner
  set view_name [expr {$mode eq "func" ? "hurley_ssbi_$corner" : "hurley_ssbi_${mode}_$corner"}]
  read_liberty $handoff_dir/lib/$view_name.lib

  # Instantiate the block in a wrapper whose ports reach its pins straight
  set declarations {}
  set connections {}
  dict for {name port} $ports {
    lassign $port direction range
    lappend declarations "  $direction [string trim "$range $name"]"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work_dir/hurley_ssbi_wrapper.v
  set file [open $wrapper w]
  puts $file "module hurley_ssbi_wrapper ([join [dict keys $ports] {, }]);"
  puts $file "[join $declarations ";\n"];"
  puts $file "  hurley_ssbi u_engine (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design hurley_ssbi_wrapper

  # Hold the abstract's pins, the view's pins and the netlist's ports to one another
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set netlist_pins {}
  dict for {name port} $ports {
    lassign $port direction range
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    } else {
      dict set netlist_pins $name $direction
    }
  }
  set view_pins {}
  foreach pin [get_lib_pins $view_name/hurley_ssbi/*] {
    dict set view_pins [get_name $pin] [get_property $pin direction]
  }
  foreach {label pins} [list abstract $lef_pins view $view_pins] {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $netlist_pins {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[dict get $pins $name] ne $direction} {
        lappend turned $name
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $netlist_pins $name]} {
        lappend extra $name
      }
    }
    puts "read: figure ${label}_pins [dict size $pins]"
    if {[llength $missing] + [llength $extra] + [llength $turned] > 0} {
      error "read: the $label and the netlist differ: missing [lrange $missing 0 9], extra [lrange $extra 0 9], direction [lrange $turned 0 9]"
    }
  }
  puts "read: the abstract, the view and the netlist have the same [dict size $netlist_pins] signal pins"

  # Time the block as a cell with the budgets at its pins
  read_sdc $handoff_dir/sdc/cell/hurley_ssbi.$mode.$corner.sdc
  write_sdc -digits 3 $work_dir/constraints.sdc
  check_constrained
  report_port_slack
}
puts "read: done"
