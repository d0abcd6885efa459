# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
open_stage scan_stitch
set_dont_use $place_dont_use

# Place the stitched chains again from where the cells are
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Repair slew, capacitance and fanout, which also buffers the scan enable
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
detailed_placement
optimize_mirroring
with_output_to_variable placement_log { check_placement -verbose }
puts $placement_log
if {[regexp -nocase {violation|error} $placement_log]} {
  error "placement: check_placement found faults"
}

# Check the supply pins on the placed rows
check_supply_pins $layout_dir/detail_place

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
set report $layout_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set figures {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [find_timing_paths -path_group $clock] slack]
  set hold [get_property [find_timing_paths -path_group $clock -path_delay min] slack]
  lappend figures wns_${clock}_ps [format %.1f $worst] tns_${clock}_ps [format %.1f $total] hold_${clock}_ps [format %.1f $hold]
  puts [format "timing: %s WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $clock $worst $total $hold]
}

# Measure the area
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
lappend figures cell_area_um2 [format %.1f $cell_area] cells [llength [[block] getInsts]]

write_verilog $layout_dir/detail_place.v
save_stage detail_place {*}$figures
