# Hand-off parasitics

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source $flow_dir/settings/design.tcl
set_thread_count $thread_count
read_db $layout_dir/final.odb

# Extract the routed wires once, since the kit has one set of rules for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "parasitics: wrote $::env(SPEF)"
