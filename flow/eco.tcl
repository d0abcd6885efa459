# Routed repair

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings repair
source_settings route
set ::clock_tree_built 1
open_stage detail_route
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed design on its extracted wires, read back so that the router's patches stay
read_spef $layout_dir/detail_route.spef
set before [timing_figures]
puts "eco: before $before"
set setup_misses [expr {[worst_slack -max -scene ss] < $eco_setup_margin}]
set hold_misses [expr {[worst_slack -min -scene ff] < $eco_hold_margin || [worst_slack -min -scene ss] < $eco_hold_margin}]
set limit_misses [expr {[dict get $before slew_violations] + [dict get $before cap_violations] > 0}]

# Repair what misses, and route the changed nets again
set violations 0
if {$setup_misses || $hold_misses || $limit_misses} {
  set_dont_use $repair_dont_use
  set_dont_use $slvt_cells
  global_route -start_incremental
  if {$limit_misses} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_misses} {
    set hold_options [list -hold_margin $eco_hold_margin]
    if {[info exists ::env(FLOW_HOOKS)]} {
      source $::env(FLOW_HOOKS)/eco.tcl
    }
    repair_timing -hold {*}$hold_options
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -droute_end_iter $route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set_thread_count $thread_count
}
save_stage eco setup_repaired $setup_misses hold_repaired $hold_misses limits_repaired $limit_misses drc $violations

# Time the repaired design on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set figures [timing_figures]
append_figures eco $figures
puts "eco: after $figures"
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt
