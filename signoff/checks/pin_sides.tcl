# Pin sides and order of the final layout

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/settings/floorplan.tcl

proc fail {text} {
  puts "pin-sides FAIL: $text"
  exit 1
}

# Open the final layout and the pin order
set database $::env(OWN_DB)
if {![file isfile $database]} {
  fail "no layout database $database"
}
read_db $database
if {[catch {read_pin_order $pin_order_file} pin_edges]} {
  fail $pin_edges
}
puts "pin-sides: [llength [dict get $pin_edges south]] south and [llength [dict get $pin_edges north]] north pins in $pin_order_file"

# Find the edge of every signal pin from its shape
set die [[block] getDieArea]
set positions {}
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict set positions [$bterm getName] [list $side [expr {([$box xMin] + [$box xMax]) / 2}]]
}
puts "pin-sides: [dict size $positions] signal pins placed, [llength $unplaced] not"

# Hold every pin to the side of its group
set side_groups {
  south {sample_* decision_*}
  north {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*}
}
set wrong_side {}
dict for {name place} $positions {
  set expected ""
  dict for {edge patterns} $side_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {[lindex $place 0] ne $expected} {
    lappend wrong_side "$name on [lindex $place 0] (group [expr {$expected eq "" ? "none" : $expected}])"
  }
}
puts "pin-sides: [llength $wrong_side] pins off their side"

# Compare the order on each short edge, west to east, with the pin order file
set out_of_order {}
set listed 0
foreach edge {south north} {
  set names [dict get $pin_edges $edge]
  incr listed [llength $names]
  set found [lsort -integer -index 1 [lmap {name place} $positions {
    if {[lindex $place 0] ne $edge} continue
    list $name [lindex $place 1]
  }]]
  set found_names [lmap entry $found { lindex $entry 0 }]
  if {$found_names ne $names} {
    set index 0
    while {[lindex $found_names $index] eq [lindex $names $index]} {
      incr index
    }
    lappend out_of_order "$edge from [lindex $names $index] (found [lindex $found_names $index])"
  }
}
puts "pin-sides: [llength $out_of_order] edges out of order"

set faults [concat $unplaced $wrong_side $out_of_order]
if {[dict size $positions] != $listed} {
  lappend faults "$listed pins in the order file, [dict size $positions] in the layout"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] faults: [join [lrange $faults 0 5] {, }]"
}
puts "pin-sides PASS: [dict size $positions] pins, none east or west, sample and decision pins south, the rest north, both edges in the order of [file tail $pin_order_file]"
