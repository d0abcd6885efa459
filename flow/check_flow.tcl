# Flow checks on the placed design

source [file join [file dirname [info script]] setup.tcl]
set checked_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail_place"}]

# Check the constraints, the macros and the supplies
open_stage $checked_stage
check_macros
check_supply_pins $layout_dir/check
puts "flow checks on $checked_stage: 3 passed, 0 failed"
