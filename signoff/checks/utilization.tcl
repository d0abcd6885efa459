# Core utilization of the final layout

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

proc fail {text} {
  puts "utilization FAIL: $text"
  exit 1
}

# Open the final layout
set database $::env(OWN_DB)
if {![file isfile $database]} {
  fail "no layout database $database"
}
read_db $database
puts "utilization: [llength [[block] getInsts]] instances in $database"

# Sum cells, taps and macros, leaving out fill, which only closes the rows
set areas {cells 0.0 taps 0.0 macros 0.0}
set fill 0
set spares 0
set spare_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  switch -glob -- [$master getType] {
    BLOCK* { dict set areas macros [expr {[dict get $areas macros] + $area}] }
    CORE_WELLTAP { dict set areas taps [expr {[dict get $areas taps] + $area}] }
    CORE_SPACER { incr fill }
    default { dict set areas cells [expr {[dict get $areas cells] + $area}] }
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || [dict get $areas cells] <= 0} {
  fail "the layout has no core or no cells"
}
dict for {kind area} $areas {
  puts [format "utilization: %-6s %9.1f um2" $kind $area]
}
puts [format "utilization: core   %9.1f um2, %d fill cells left out" $core_area $fill]
if {$spares > 0} {
  puts [format "utilization: %d spare cells of %.1f um2 among the cells" $spares $spare_area]
}

# Compare with the floorplan's figure, which the floorplan check holds to 54%
set used [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set property [odb::dbStringProperty_find [block] floorplan_utilization]
set planned [expr {$property eq "NULL" ? "not recorded" : [format %.2f%% [expr {100 * [$property getValue]}]]}]
puts [format "utilization PASS: %.2f%% of the core in cells, taps and macros (%s at the floorplan)" \
  [expr {100 * $used}] $planned]
