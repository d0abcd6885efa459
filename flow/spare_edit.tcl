# Spare-cell ECO: connections

source [file join [file dirname [info script]] setup.tcl]
source_settings final
read_db $::env(ECO_START)/final.odb
source $::env(SPARE_MAP)
source $flow_dir/spare_procs.tcl
set report_dir $layout_dir/report
file mkdir $report_dir

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "spare-edit: no cell $name in the start database"
  }
  return $inst
}

# Registers that a net's logic starts from
proc start_points {net} {
  set seen [dict create]
  set starts [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set inst [driver_of $net]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      dict set starts [plain_name [$inst getName]] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $starts]]
}

# Find the signals' nets and check what each one starts from
set counter_cells {}
foreach inst [[block] getInsts] {
  if {[string match $spare_counter [plain_name [$inst getName]]]} {
    lappend counter_cells $inst
  }
}
if {[llength $counter_cells] != 16} {
  error "spare-edit: [llength $counter_cells] counter registers match $spare_counter, not 16"
}
proc counter_bit {index} {
  return [string map [list {\[*\]} "\[$index\]"] $::spare_counter]
}
set signal_nets [dict create]
foreach {signal place} $spare_signals {
  lassign $place cell pin
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    error "spare-edit: $cell/$pin is no driven output"
  }
  dict set signal_nets $signal [$iterm getNet]
}
foreach {signal support} $spare_supports {
  lassign $support kind
  if {$kind eq "bits"} {
    lassign $support kind first last
    set expected {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend expected [counter_bit $bit]
    }
  } else {
    set expected [lrange $support 1 end]
  }
  set found [start_points [dict get $signal_nets $signal]]
  if {$found ne [lsort $expected]} {
    error "spare-edit: $signal starts from {$found}, not {[lsort $expected]}"
  }
  puts "spare-edit: $signal starts from [llength $found] registers, as expected"
}

# Collect the counter's next-state cone: every gate whose loads all lie in the cone or on a counter D pin
set cone [dict create]
set cone_pins [dict create]
foreach inst $counter_cells {
  dict set cone_pins [pin_name [$inst findITerm D]] 1
}
set grown 1
while {$grown} {
  set grown 0
  set nets {}
  foreach inst $counter_cells {
    lappend nets [[$inst findITerm D] getNet]
  }
  foreach name [dict keys $cone] {
    set inst [[block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set inst [driver_of $net]
    if {$inst eq "NULL" || [dict exists $cone [$inst getName]] || [is_register $inst]} {
      continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $cone_pins [pin_name $iterm]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set cone [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict set cone_pins [pin_name $iterm] 1
        }
      }
      set grown 1
    }
  }
}
puts "spare-edit: the counter's next-state logic holds [dict size $cone] gates"

# Sort the cone's inputs from outside it by source: count pulse, core reset in either sense, or counter bits
set pulse_cell [[dict get $signal_nets count_pulse_n] getName]
set reset_cell [db_name $spare_core_reset]
set counter_names [lmap cell $counter_cells {$cell getName}]
set moves {}
set sources [dict create]
foreach name [dict keys $cone] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [dict exists $cone [$driver getName]]} {
      continue
    }
    lassign [trace_source $net] source inversions
    if {$source eq "NULL"} {
      error "spare-edit: [pin_name $iterm] has no driver"
    }
    set source_name [$source getName]
    if {[lsearch -exact $counter_names $source_name] >= 0} {
      set class bit
    } elseif {$source eq [driver_of [dict get $signal_nets count_pulse_n]]} {
      set class [expr {$inversions % 2 == 0 ? "pulse_n" : "pulse"}]
    } elseif {$source_name eq $reset_cell} {
      set class [expr {$inversions % 2 == 0 ? "reset_n" : "reset"}]
    } else {
      error "spare-edit: [pin_name $iterm] reads [plain_name $source_name], which the map does not expect"
    }
    dict lappend sources $class [pin_name $iterm]
    foreach move $spare_moves {
      lassign $move from to
      if {$class eq $from} {
        lappend moves [list $iterm $to]
      }
    }
  }
}
foreach class [lsort [dict keys $sources]] {
  puts "spare-edit: [llength [dict get $sources $class]] cone inputs read the $class signal"
}
if {[dict exists $sources pulse]} {
  error "spare-edit: the cone reads the count pulse in true sense, which the map does not move"
}

# Keep each scan flop's clock, scan enable and the register that feeds its scan input
set scan_file [open $layout_dir/spare_scan.txt w]
puts $scan_file [join [scan_connections] \n]
close $scan_file

# Check the spare cells: master, every input on the group's tie net and no output net
foreach gate $spare_gates {
  lassign $gate cell master inputs output
  set inst [find_inst $cell]
  if {[[$inst getMaster] getName] ne $master} {
    error "spare-edit: $cell is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      error "spare-edit: [pin_name $iterm] is not on a tie net"
    }
  }
  if {[[output_iterm $inst] getNet] ne "NULL"} {
    error "spare-edit: $cell drives a net already"
  }
}

# Keep each changed net's pins, as the trim and the router need them
set removed {}
set added {}
set created {}
proc note_removal {iterm} {
  lappend ::removed [list [[$iterm getNet] getName] $iterm]
}

# Move a pin to another net. The tie nets are dont-touch, and stay so.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
  $iterm connect $net
}

# Split each net that a gate takes over: its driver and the loads outside the counter's cone move to a new
# net of the old signal, and the gate will drive what stays
set takeover_nets [dict create]
foreach takeover $spare_takeovers {
  lassign $takeover signal output
  set net [dict get $signal_nets $signal]
  set split [odb::dbNet_create [block] clip_saturate_$signal]
  $split setSigType SIGNAL
  lappend created [$split getName]
  foreach iterm [$net getITerms] {
    if {![dict exists $cone_pins [pin_name $iterm]]} {
      note_removal $iterm
      move_pin $iterm $split
      lappend added [list [$split getName] $iterm]
    }
  }
  dict set signal_nets $signal $split
  dict set takeover_nets $output $net
  puts "spare-edit: [$net getName] keeps [llength [$net getITerms]] loads in the cone for $output, and $signal moves to [$split getName]"
}

# Give each gate its output net, then take its inputs off the tie net. A used spare is logic now, so it
# loses its dont-touch mark and keeps its place.
foreach gate $spare_gates {
  lassign $gate cell master inputs output
  [find_inst $cell] setDoNotTouch 0
  if {[dict exists $takeover_nets $output]} {
    set net [dict get $takeover_nets $output]
    [output_iterm [find_inst $cell]] connect $net
    lappend added [list [$net getName] [output_iterm [find_inst $cell]]]
  } else {
    set net [odb::dbNet_create [block] clip_saturate_$output]
    $net setSigType SIGNAL
    [output_iterm [find_inst $cell]] connect $net
    lappend created [$net getName]
  }
  dict set signal_nets $output $net
}
foreach gate $spare_gates {
  lassign $gate cell master inputs output
  set inst [find_inst $cell]
  foreach {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    note_removal $iterm
    set net [dict get $signal_nets $signal]
    move_pin $iterm $net
    lappend added [list [$net getName] $iterm]
  }
}

# Move the cone's inputs to the new signals
foreach move $moves {
  lassign $move iterm signal
  note_removal $iterm
  set net [dict get $signal_nets $signal]
  move_pin $iterm $net
  lappend added [list [$net getName] $iterm]
}
puts "spare-edit: [llength $spare_gates] spare gates used, [llength $moves] cone inputs moved"

# Write the edit list: removed and added pins with their boxes, new nets, and every pin of each changed net
proc box_of {iterm} {
  set box [$iterm getBBox]
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set changed [dict create]
set listing [open $layout_dir/spare_edit.txt w]
foreach name $created {
  puts $listing "new $name"
}
foreach entry $removed {
  lassign $entry net_name iterm
  puts $listing "remove $net_name [pin_name $iterm] [box_of $iterm]"
  dict set changed $net_name 1
}
foreach entry $added {
  lassign $entry net_name iterm
  puts $listing "add $net_name [pin_name $iterm] [box_of $iterm]"
  dict set changed $net_name 1
}
foreach net_name [lsort [dict keys $changed]] {
  set net [[block] findNet $net_name]
  foreach iterm [$net getITerms] {
    puts $listing "pin $net_name [pin_name $iterm] [box_of $iterm]"
  }
}
close $listing
puts "spare-edit: [dict size $changed] nets changed, [llength $created] of them new"

# Keep what the DEF does not carry for the final database: the floorplan's own properties, and the marks and
# placement status of the dont-touch cells and nets
set properties [open $layout_dir/spare_properties.txt w]
foreach name {band_edges floorplan_utilization} {
  puts $properties [list property $name [[odb::dbStringProperty_find [block] $name] getValue]]
}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    puts $properties [list inst [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}
foreach net [[block] getNets] {
  if {[$net isDoNotTouch]} {
    puts $properties [list net [$net getName]]
  }
}
close $properties

write_db $layout_dir/spare_edit.odb
write_def $layout_dir/spare_edit.def
puts "stage spare_edit saved after [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]] s"
