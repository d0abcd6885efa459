# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings route
set ::clock_tree_built 1
open_stage global_route
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
file mkdir $report_dir

# Start only from clean global routes with timing nearly met
set start [dict create {*}[split [string trim [exec cat $layout_dir/global_route.figures]]]]
if {[dict get $start overflow] > 0 || [dict get $start setup_ss_ps] < $route_start_slack} {
  error "detailed route: global routes have overflow [dict get $start overflow] and setup slack [dict get $start setup_ss_ps] ps"
}

# Route on the signal layers with the guides of global routing
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -droute_end_iter $route_iterations -output_drc $report_dir/detail_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $thread_count

# Save before extraction, which drops the router's patches from the database
save_stage detail_route drc $violations

# Time both corners on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/detail_route.spef
read_spef $layout_dir/detail_route.spef
set figures [timing_figures]
append_figures detail_route $figures
puts "detailed route: $figures"
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/detail_route_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/detail_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/detail_route_timing.rpt
