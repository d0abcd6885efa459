# Hand-off views of one mode and corner

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir [file normalize $::env(VIEW_WORK_DIR)]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
source $flow_dir/settings/design.tcl
source $flow_dir/settings/corners.tcl
set_thread_count $thread_count
file mkdir $work_dir $handoff_dir/lib $handoff_dir/sdc/cell

# Read this corner's libraries alone, so that no other corner's delays leak into the view
set corner_libs [dict create SS $slow_libs TT [concat $typical_libs $macro_libs] FF [concat $fast_libs $macro_libs]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# Time the hand-off constraints of the mode on the hand-off parasitics
read_sdc $handoff_dir/sdc/hurley_ssbi.$mode.sdc
read_spef $handoff_dir/spef/hurley_ssbi_$corner.spef
puts "views: $mode $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Write the timing view
set view_name [expr {$mode eq "func" ? "hurley_ssbi_$corner" : "hurley_ssbi_${mode}_$corner"}]
write_timing_model -library_name $view_name -cell_name hurley_ssbi $handoff_dir/lib/$view_name.lib
puts "views: wrote $handoff_dir/lib/$view_name.lib"

# Early and late arrival of a register clock pin's rising edge
proc rising_arrival {pin_name} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $pin_name] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clock arrival at $pin_name"
  }
  return [list $early $late]
}

# Join the continued lines of a constraints file into whole commands
proc read_commands {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend commands [regsub -all {\s+} [string trim $line] " "]
    }
  }
  return $commands
}

# Write the port budgets of the block as a cell. Each reference register's arrival at this corner is
# folded into the budget, so that the numbers count from the clock edge at the block's own pin.
write_sdc -digits 3 $work_dir/$mode.$corner.sdc
set groups {clocks {} case {} loads {} derates {} exceptions {} inputs {} outputs {}}
set references {}
foreach command [read_commands $work_dir/$mode.$corner.sdc] {
  set verb [lindex [split $command] 0]
  set on_ports [expr {![regexp {get_(pins|cells|nets|lib_cells)} $command]}]
  switch -- $verb {
    current_design {
    }
    set_timing_derate {
      if {[regexp {^set_timing_derate (-cell_delay )?-(early|late) ([0-9.]+)$} $command -> type side factor]} {
        dict lappend groups derates "set_timing_derate -cell_delay -$side $factor \[get_lib_cells */hurley_ssbi\]"
      }
    }
    create_clock - set_clock_uncertainty - set_propagated_clock {
      dict lappend groups clocks $command
    }
    set_case_analysis {
      if {$on_ports} {
        dict lappend groups case $command
      }
    }
    set_load {
      dict lappend groups loads $command
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {$on_ports} {
        dict lappend groups exceptions $command
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
          $command -> direction delay clock side pin ports]} {
        error "views: a port delay of an unknown form: $command"
      }
      if {![dict exists $references $pin]} {
        dict set references $pin [rising_arrival $pin]
      }
      lassign [dict get $references $pin] early late
      set offset [expr {($direction eq "input") == ($side eq "max") ? $late : $early}]
      set sign [expr {$direction eq "input" ? 1 : -1}]
      dict lappend groups ${direction}s [format "set_%s_delay -clock %s -%s -add_delay %.3f %s" \
        $direction $clock $side [expr {$delay + $sign * $offset}] $ports]
    }
    default {
      error "views: no rule for this constraint in the cell view: $command"
    }
  }
}
if {[llength [dict get $groups inputs]] == 0 || [llength [dict get $groups outputs]] == 0} {
  error "views: the $mode constraints give no port budgets"
}

set cell_sdc $handoff_dir/sdc/cell/hurley_ssbi.$mode.$corner.sdc
set file [open $cell_sdc w]
puts $file "# hurley_ssbi $mode mode at $corner, as a cell"
puts $file ""
puts $file "# Port budgets of ../hurley_ssbi.$mode.sdc for timing the view lib/$view_name.lib, counted from the clock"
puts $file "# edge at the block's own pin. Each input delay adds the reference register's late arrival to -max and its"
puts $file "# early one to -min, and each output delay takes off its early arrival from -max and its late one from -min."
puts $file "# The clocks must be propagated, or the timer takes the view's insertion delay off again. Reference"
puts $file "# registers at $corner:"
dict for {pin arrival} $references {
  puts $file [format "#   %s: early %.1f ps, late %.1f ps" [string map {\\/ /} $pin] {*}$arrival]
}
set labels {
  clocks "Clocks" case "Case analysis" loads "Loads" exceptions "Port exceptions" inputs "Inputs" outputs "Outputs"
  derates "Derate the view's delay arcs as the block's own cells, since the view holds its clock-to-output\n# and combinational delays without the block's derates and its setup and hold checks with them"
}
dict for {group commands} $groups {
  if {[llength $commands] > 0} {
    puts $file "\n# [dict get $labels $group]"
    puts $file [join $commands \n]
  }
}
close $file
puts "views: wrote $cell_sdc"

# Report the insertion delay of each clock at the registers and at the macros
if {$mode eq "func"} {
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [$inst getName]
    }
  }
  set clocks_file [open $work_dir/clocks_$corner.txt w]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set sinks [dict create registers {} macros {}]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      if {[get_full_name [get_property $pin instance]] ni $macro_names} {
        dict lappend sinks registers $pin
      }
    }
    foreach name $macro_names {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
        if {$clock in [get_name [get_property $pin clocks]]} {
          dict lappend sinks macros $pin
        }
      }
    }
    dict for {kind pins} $sinks {
      if {[llength $pins] == 0} {
        continue
      }
      set earliest inf
      set latest -inf
      set sum 0.0
      foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
      }
      set mean [expr {$sum / [llength $pins]}]
      puts $clocks_file [format "%-8s %-4s %-9s %6d %9.1f %9.1f %9.1f" \
        $clock $corner $kind [llength $pins] $earliest $mean $latest]
      puts [format "views: %s at %s %s, %d pins, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
        $clock $corner $kind [llength $pins] $earliest $mean $latest]
    }
  }
  close $clocks_file
}

# Write the abstract and the pin places once, from the slow functional session
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/hurley_ssbi.lef
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die_top [expr {[[$block getDieArea] yMax] / $units}]
  set signal_pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x_min [expr {[$box xMin] / $units}]
        set x_max [expr {[$box xMax] / $units}]
        set y_min [expr {[$box yMin] / $units}]
        set y_max [expr {[$box yMax] / $units}]
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins [list [$bterm getName] $x_min $x_max $y_min $y_max $layer]
        } else {
          set edge [expr {($y_min + $y_max) / 2.0 > $die_top / 2.0 ? "north" : "south"}]
          set direction [string tolower [$bterm getIoType]]
          lappend signal_pins [list $edge [expr {($x_min + $x_max) / 2.0}] [$bterm getName] $direction \
            [expr {($y_min + $y_max) / 2.0}] $layer [expr {$x_max - $x_min}]]
        }
      }
    }
  }
  set pins_file [open $handoff_dir/hurley_ssbi.pins w]
  puts $pins_file "# hurley_ssbi pins, each short edge from west to east, centres in um from the lower left corner"
  puts $pins_file [format "%-6s %-18s %-6s %9s %9s %-5s %8s" edge pin dir x_um y_um layer width_um]
  foreach pin [lsort -index 0 -decreasing [lsort -index 1 -real $signal_pins]] {
    lassign $pin edge x name direction y layer width
    puts $pins_file [format "%-6s %-18s %-6s %9.3f %9.3f %-5s %8.3f" $edge $name $direction $x $y $layer $width]
  }
  puts $pins_file "\n# Supply pins, straps the height of the strip"
  puts $pins_file [format "%-6s %9s %9s %9s %9s %s" net x_min_um x_max_um y_min_um y_max_um layer]
  foreach pin [lsort -index 1 -real $supply_pins] {
    lassign $pin name x_min x_max y_min y_max layer
    puts $pins_file [format "%-6s %9.3f %9.3f %9.3f %9.3f %s" $name $x_min $x_max $y_min $y_max $layer]
  }
  close $pins_file
  puts "views: wrote the abstract and [llength $signal_pins] signal and [llength $supply_pins] supply pin places"
}
