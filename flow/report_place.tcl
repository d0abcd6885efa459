# Placement report

source [file join [file dirname [info script]] setup.tcl]
source_settings floorplan
source_settings grid
open_stage detail_place
set report_dir $layout_dir/report
file mkdir $report_dir
set figures {}

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.rpt
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [find_timing_paths -path_group $clock] slack]
  set hold [get_property [find_timing_paths -path_group $clock -path_delay min] slack]
  lappend figures wns_${clock}_ps [format %.1f $worst] tns_${clock}_ps [format %.1f $total] hold_${clock}_ps [format %.1f $hold]
}

# List the worst setup paths of each clock by start and end
set paths_file [open $report_dir/worst_paths.txt w]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  foreach path [find_timing_paths -path_group $clock -group_path_count 10 -endpoint_path_count 1] {
    puts $paths_file [format "%-8s %8.1f  %s -> %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $paths_file

# Measure how much of each band's unit area lies in the band
set band_edges [[odb::dbStringProperty_find [block] band_edges] getValue]
set unit_band {}
foreach {band units} $bands {
  foreach unit $units {
    dict set unit_band $unit $band
  }
}
set inside {}
set total {}
foreach inst [[block] getInsts] {
  if {![regexp {^[^./\\]*} [$inst getName] unit] || ![dict exists $unit_band $unit]} {
    continue
  }
  set band [dict get $unit_band $unit]
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [dict get $band_edges $band] bottom top
  dict set total $band [expr {([dict exists $total $band] ? [dict get $total $band] : 0) + $area}]
  if {$centre >= $bottom && $centre < $top} {
    dict set inside $band [expr {([dict exists $inside $band] ? [dict get $inside $band] : 0) + $area}]
  }
}
set band_file [open $report_dir/bands.txt w]
foreach band [dict keys $band_edges] {
  set share [expr {[dict exists $inside $band] ? 100.0 * [dict get $inside $band] / [dict get $total $band] : 0}]
  puts $band_file [format "%-10s %5.1f%% of its units' cell area inside" $band $share]
}
close $band_file

# Route globally for the congestion figures
with_output_to_variable route_log { global_route -allow_congestion -verbose }
set route_file [open $report_dir/congestion.rpt w]
puts $route_file $route_log
close $route_file
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> overflow_h overflow_v overflow
lappend figures overflow $overflow

# Estimate the static drop of both supplies at the placed power
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
foreach net [list $power_net $ground_net] {
  with_output_to_variable drop_log { analyze_power_grid -net $net -voltage_file $report_dir/drop_$net.csv }
  puts $drop_log
  regexp {Total power\s+:\s+(\S+)} $drop_log -> power
  regexp {Percentage drop\s+:\s+(\S+)} $drop_log -> drop
  lappend figures drop_${net}_pct $drop
}
lappend figures power_mw [format %.1f [expr {1000 * $power}]]

# Count the cells and their area
set cell_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
lappend figures cells $cells cell_area_um2 [format %.1f $cell_area]

set figures_file [open $report_dir/figures.txt w]
foreach {key value} $figures {
  puts $figures_file "$key $value"
}
close $figures_file
puts [exec cat $report_dir/figures.txt $report_dir/bands.txt $report_dir/worst_paths.txt]
