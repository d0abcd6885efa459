# Spare-cell ECO: final database

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings route
source_settings final
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/spare_splice.def
foreach line [split [string trim [exec cat $layout_dir/spare_properties.txt]] \n] {
  lassign $line kind name value mark
  switch $kind {
    property {
      odb::dbStringProperty_create [block] $name $value
    }
    inst {
      set inst [[block] findInst $name]
      $inst setPlacementStatus $value
      $inst setDoNotTouch $mark
    }
    net {
      [[block] findNet $name] setDoNotTouch 1
    }
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
file mkdir $report_dir

# Check the wiring: the router's rules and a trace by metal, then antennas. Only dead ends of the trimmed
# old wiring and overlaps within one net may stay.
set_thread_count $route_threads
source $::env(FLOW_HOOKS)/spare_check.tcl
set_thread_count $thread_count
check_antennas -report_file $report_dir/spare_final_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
set other_violations [expr {$violations - $dead_ends - $same_net_overlaps}]
puts "spare-final: $violations router markers ($dead_ends dead ends of trimmed wiring, $same_net_overlaps overlaps within a net, $other_violations others), $antenna_nets antenna violations"
if {$other_violations > 0 || $antenna_nets > 0} {
  error "spare-final: the routed change breaks [expr {$other_violations + $antenna_nets}] rules"
}

# Hold every scan flop to the clock, scan enable and scan source that it had at the start
source $flow_dir/spare_procs.tcl
set start_scan [split [string trim [exec cat $layout_dir/spare_scan.txt]] \n]
set final_scan [scan_connections]
set changed_scan 0
foreach start $start_scan final $final_scan {
  if {$start ne $final} {
    incr changed_scan
    if {$changed_scan <= 5} {
      puts "spare-final: scan connection changed: $start, now $final"
    }
  }
}
if {$changed_scan > 0 || [llength $start_scan] != [llength $final_scan]} {
  error "spare-final: $changed_scan of [llength $start_scan] scan flops changed their clock, scan enable or scan source"
}
puts "spare-final: [llength $final_scan] scan flops keep their clock, scan enable and scan source"

# Write the netlists, with and without the physical cells and supplies
write_verilog -remove_cells $physical_cells $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_physical.v

# List the spares, used and left
set spare_list [open $layout_dir/spares.txt w]
puts $spare_list [format "%-24s %-26s %8s %8s %-11s %s" instance master x_um y_um orientation use]
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set use spare
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set use "tie, [expr {[llength [$output_net getITerms]] - 1}] spare inputs"
  } elseif {$output_net ne "NULL" && ![string match spare_*_low [$output_net getName]]} {
    set use "used, drives [$output_net getName]"
    incr used
  }
  lassign [$inst getLocation] x y
  puts $spare_list [format "%-24s %-26s %8.3f %8.3f %-11s %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] $use]
}
close $spare_list
puts "spare-final: $used spare cells used"

# Save the database before extraction, which drops the router's patches
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Time the final database on its extracted wires, and the changed logic's worst paths
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set figures [timing_figures]
puts "spare-final: $figures"
set new_cells {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch] == 0} {
    lappend new_cells [sta::db_inst_to_sta $inst]
  }
}
source $::env(SPARE_MAP)
set counter {}
foreach inst [[block] getInsts] {
  if {[string match $spare_counter [string map {\\/ / \\[ [ \\] ]} [$inst getName]]]} {
    lappend counter [sta::db_inst_to_sta $inst]
  }
}
report_checks -path_delay max -scene ss -through $new_cells -group_path_count 5 -digits 1 > $report_dir/spare_timing.rpt
report_checks -path_delay min -scene ff -through $new_cells -group_path_count 5 -digits 1 >> $report_dir/spare_timing.rpt
report_checks -path_delay min -scene ss -through $new_cells -group_path_count 5 -digits 1 >> $report_dir/spare_timing.rpt
report_checks -path_delay max -scene ss -to $counter -digits 1 >> $report_dir/spare_timing.rpt
report_checks -path_delay min -scene ff -to $counter -digits 1 >> $report_dir/spare_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/spare_timing.rpt
foreach {scene delay} {ss max ff min ss min} {
  set path [lindex [find_timing_paths -path_delay $delay -scene $scene -through $new_cells] 0]
  lappend figures changed_${delay}_${scene}_ps [format %.1f [get_property $path slack]]
}
puts "spare-final: changed logic [lrange $figures end-5 end]"

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set figure_file [open $layout_dir/final.figures w]
puts $figure_file "runtime_s [format %.1f $seconds]"
foreach {key value} [concat [list cells_added 0 cells_removed 0 spare_cells_used $used drc $other_violations dead_ends $dead_ends same_net_overlaps $same_net_overlaps antenna_violations $antenna_nets] $figures] {
  puts $figure_file "$key $value"
}
close $figure_file
puts "stage final saved after [format %.1f $seconds] s"
