# hurley_ssbi synthesis

# Take the output folder, the grade's setting, the SDC and the RTL from the command line
set out_dir [lindex $argv 0]
set grade_sdc [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Read the SS libraries, flops from LVT alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_flavours LVT
if {[info exists ::env(SYNTH_VT)]} {
    set vt_flavours $::env(SYNTH_VT)
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt $vt_flavours {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# Read the macros last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# Bar flops without a scan twin, scan flops, latches and the weakest cells
# The layout swaps each DFFHQN for the SDFH of the same drive, so no other flop may appear.
# DFFASRHQNx1 stays allowed for the reset synchronizers, which are never scanned.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_*}

# Keep every register
# The duplicated pass-control registers would otherwise be merged, and sign-off pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Tie each constant output apart, so that the scan stitch can take the scan_out ties
set_tie_cells -per_port

# Keep the units as modules for the count, optimising across them
set_keep_hierarchy -all -across

# Join the levels of names with a slash, as the router does when it flattens a hierarchy, so that one SDC serves both
set_flatten_separator /

# Read the design and its constraints
read_rtl -top hurley_ssbi {*}$rtl_files
# The constraints see copies of the script's variables, so the grade's setting is read here
source $grade_sdc
read_sdc -read_dir /opt/signoff $sdc_file

# Derate late cell delays 5% beyond the constraints, for the scan flops, the clock tree and the wires that layout adds
set_timing_derate -late -cell_delay 1.10

# Keep the instantiated clock gates, also an always open one
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Synthesize
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/hurley_ssbi.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Count cells by unit, from the first part of the instance name, and the macros apart
set count [dict create]
set area [dict create]
set macros 0
set macro_area 0.0
set fast 0
set total 0
set total_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set unit top
    if {[regexp {^([^./]+)[./]} [get_full_name $cell] -> prefix]} {
        set unit $prefix
    }
    if {![dict exists $count $unit]} {
        dict set count $unit 0
        dict set area $unit 0.0
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    incr total
    set total_area [expr {$total_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr fast
    }
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-28s %8d %10.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts $report [format "%-28s %8d %10.1f" "all cells" $total $total_area]
puts $report [format "%-28s %8d %10.1f" macros $macros $macro_area]
puts $report [format "%-28s %8d %9.1f%%" "SLVT cells" $fast [expr {100.0 * $fast / max($total, 1)}]]
close $report
