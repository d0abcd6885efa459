# Slack and SLVT by unit

# Open the routed database at SS with the grade's constraints, which may be another grade's than the layout's
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(UNITS_DB)
read_constraints
read_spef $::env(UNITS_SPEF)
set out_file $::env(UNITS_REPORT)

# The unit of an instance or pin is the first level of its name, whose slash the database escapes; the top's own
# cells are "top"
proc unit_of {name} {
  set name [string map {\\/ /} $name]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# A group is a register word: the endpoint's instance name without bit indices and the flop's suffix
proc group_of {name} {
  set name [regsub {/[^/]+$} $name {}]
  set name [regsub {\$_[A-Z0-9_]+_$} $name {}]
  return [regsub -all {\[\d+\]$} $name {}]
}

# Cells and SLVT cells by unit, leaving out physical cells and macros
set units [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict set units $unit cells [expr {[dict exists $units $unit cells] ? [dict get $units $unit cells] + 1 : 1}]
  if {![dict exists $units $unit slvt]} {
    dict set units $unit slvt 0
    dict set units $unit endpoints 0
    dict set units $unit failing 0
    dict set units $unit worst {}
  }
  if {[string match *_SL [$master getName]]} {
    dict set units $unit slvt [expr {[dict get $units $unit slvt] + 1}]
  }
}

# The worst setup path to every endpoint
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [unit_of $endpoint]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create cells 0 slvt 0 endpoints 0 failing 0 worst {}]
  }
  dict set units $unit endpoints [expr {[dict get $units $unit endpoints] + 1}]
  set worst [dict get $units $unit worst]
  if {$worst eq {} || $slack < $worst} {
    dict set units $unit worst $slack
  }
  if {$slack < 0} {
    incr failing
    dict set units $unit failing [expr {[dict get $units $unit failing] + 1}]
    set group [group_of $endpoint]
    dict incr groups $group
  }
}

set out [open $out_file w]
puts $out "# setup at SS and SLVT share by unit: [file tail $::env(UNITS_DB)], constraints [file tail $::env(GRADE_SDC)]"
puts $out "# period [get_property [get_clocks core_clk] period] ps; [llength $paths] endpoints, $failing below zero"
puts $out [format "%-24s %7s %6s %7s %9s %8s %10s" unit cells slvt slvt_pct endpoints failing worst_ps]
set all_cells 0
set all_slvt 0
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  set cells [dict get $row cells]
  set slvt [dict get $row slvt]
  incr all_cells $cells
  incr all_slvt $slvt
  set worst [dict get $row worst]
  puts $out [format "%-24s %7d %6d %7.1f %9d %8d %10s" $unit $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
    [dict get $row endpoints] [dict get $row failing] [expr {$worst eq {} ? "-" : [format %.1f $worst]}]]
}
puts $out [format "%-24s %7d %6d %7.1f %9d %8d %10.1f" all $all_cells $all_slvt [expr {100.0 * $all_slvt / $all_cells}] \
  [llength $paths] $failing [get_property [lindex $paths 0] slack]]
puts $out "# failing endpoints by register word"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts $out [format "%5d  %s" $count $group]
}
close $out
puts "units: wrote $out_file"
