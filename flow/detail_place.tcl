# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
source_settings place
open_stage scan_stitch
set_dont_use $place_dont_use

# Place the stitched chains again from where the cells are
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Repair slew, capacitance and fanout, which also buffers the scan enable
estimate_parasitics -placement
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supply pins on the placed rows
check_supply_pins $layout_dir/detail_place

# Measure the area
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set figures [list cell_area_um2 [format %.1f $cell_area] cells [llength [[block] getInsts]]]

write_verilog $layout_dir/detail_place.v
save_stage detail_place {*}$figures
