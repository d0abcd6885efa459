# Equivalence job for the scan-stitched netlist

lassign $argv netlist stages out_dir lib_dir test_mode
if {$test_mode eq ""} {
    set test_mode 0
}

# Copy the netlist without its scan outputs, which the reference lacks too
set source [open $netlist]
set text [read $source]
close $source
if {![regexp {module hurley_ssbi\s*\(([^;]*)\);} $text -> ports]} {
    puts stderr "equivalence: no module hurley_ssbi in $netlist"
    exit 1
}
set kept {}
foreach port [split $ports ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} {
        lappend kept $port
    }
}
regsub {module hurley_ssbi\s*\([^;]*\);} $text "module hurley_ssbi ([join $kept {, }]);" text
if {![regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    puts stderr "equivalence: $netlist has no scan_out port"
    exit 1
}
set copy [open $out_dir/in/netlist.v w]
puts -nonewline $copy $text
close $copy
puts "equivalence: [llength $kept] ports kept, scan_out removed"

# Copy the synthesis stages as hints, since a link is refused
file copy $stages $out_dir/in/stages

# List every library that the netlist may use
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_64x28.lib

# Write the job
# Both clocks are listed, so the rule against pulses on clocks and resets is off, and the crossings are left to sign-off.
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: hurley_ssbi"
puts $job "verilog_design2_top: hurley_ssbi"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, fab_clk\]"
puts $job "constants: {scan_en: 0, test_mode: $test_mode}"
puts $job "control_rule: off"
puts $job "ignored_cells: \[TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 900"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equivalence: job written to $out_dir/job.yaml"
