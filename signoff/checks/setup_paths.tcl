# Setup paths of the final layout

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

proc fail {text} {
  puts "setup-paths FAIL: $text"
  exit 1
}

# Open the final layout with the functional constraints at the slow corner
set database $::env(OWN_DB)
if {![file isfile $database]} {
  fail "no layout database $database"
}
read_db $database

# A routed layout has its clock tree and extracted parasitics, a placed one is timed with ideal clocks and
# estimated wires. The constraints must know of the tree before they are read, to count port budgets from it.
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
if {[catch read_constraints message]} {
  fail $message
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics "extracted from [file tail $spef], propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}
puts "setup-paths: func mode at SS, parasitics $parasitics"

# Write the worst setup path to every endpoint, in picoseconds
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set paths_file [open $::env(OWN_PATHS_FILE) w]
puts $paths_file "# setup paths of $database, func mode at SS, parasitics $parasitics"
foreach path $paths {
  puts $paths_file [join [list setup [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
}
puts $paths_file "end\t[llength $paths]"
close $paths_file
puts "setup-paths: [llength $paths] endpoints written to $::env(OWN_PATHS_FILE)"
