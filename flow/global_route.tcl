# Global routing

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings route
set ::clock_tree_built 1
open_stage repair_timing
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
file mkdir $report_dir

# Route globally on the signal layers, the clock on its own
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt
}
puts $route_log
set route_file [open $report_dir/global_route.rpt w]
puts $route_file $route_log
close $route_file
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> overflow_h overflow_v overflow]} {
  error "global route: no overflow figure in the router's report"
}
puts "global route: overflow $overflow"

# Time both corners on the routes
estimate_parasitics -global_routing
set figures [list overflow $overflow {*}[timing_figures]]
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/global_route_timing.rpt

save_stage global_route {*}$figures
