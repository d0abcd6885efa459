# Timing repair

source [file join [file dirname [info script]] setup.tcl]
source_settings place
source_settings clock
source_settings repair
set ::clock_tree_built 1
open_stage clock_tree
source $flow_dir/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "repair: after the tree [timing_figures]"

# Repair slew, capacitance and fanout with LVT cells
set_dont_use $repair_dont_use
set_dont_use $slvt_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup with LVT cells
repair_timing -setup -setup_margin $setup_margin
puts "repair: LVT setup [timing_figures]"

# Let SLVT cells in where LVT falls short
if {[worst_slack -max -scene ss] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $slvt_cells
  puts "repair: SLVT setup [timing_figures]"
}

# Repair hold at both corners with LVT buffers
repair_timing -hold -hold_margin $hold_margin
puts "repair: hold [timing_figures]"

# Size up the hold buffers that drive wide macro nets too slowly for the slow corner, then check hold again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
puts "repair: slew after hold [timing_figures]"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins $layout_dir/repair_timing

# Hold SLVT to its share
estimate_parasitics -placement
set figures [timing_figures]
if {[dict get $figures slvt_pct] > $slvt_limit_pct} {
  error "repair: SLVT is [dict get $figures slvt_pct]% of the cells, over $slvt_limit_pct%"
}

# Report the worst paths at both corners
set report_dir $layout_dir/report
file mkdir $report_dir
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/repair_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/repair_timing.rpt
save_stage repair_timing {*}$figures
