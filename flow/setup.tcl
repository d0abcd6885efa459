# Common stage set-up

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set stage_start [clock milliseconds]
source $flow_dir/settings/design.tcl
set_thread_count $thread_count

# Read the slow corner
foreach lib $slow_libs {
  read_liberty $lib
}

# Source settings files by name, each followed by the grade's own settings, which override the values they set
proc source_settings {args} {
  foreach name $args {
    uplevel #0 [list source $::flow_dir/settings/$name.tcl]
    if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
      uplevel #0 [list source $::env(GRADE_SETTINGS)]
    }
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The bare row edges: the parts of each row whose lower or upper side no other row abuts (the core's top and
# bottom, and the rows cut around the macros), in database units. The cells' gates end up to 1.5 nm apart from
# one master to another; where rows abut, the gates of the two rows merge and the ends are hidden, but on a
# bare edge a single gate that ends short of both neighbours' gates does not shield them from each other in
# the deck's gate pitch check (GATE.S.1), which then reads an 88 nm gap.
proc bare_row_edges {} {
  set row_boxes {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set edges {}
  foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    foreach y_probe [list [expr {$y1 - 1}] [expr {$y2 + 1}]] {
      set covered {}
      foreach other $row_boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy1 < $y_probe && $y_probe < $oy2 && $ox1 < $x2 && $x1 < $ox2} {
          lappend covered [list [expr {max($ox1, $x1)}] [expr {min($ox2, $x2)}]]
        }
      }
      set x $x1
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span c1 c2
        if {$c1 > $x} {
          lappend edges [list $x $y1 $c1 $y2]
        }
        set x [expr {max($x, $c2)}]
      }
      if {$x < $x2} {
        lappend edges [list $x $y1 $x2 $y2]
      }
    }
  }
  return [lsort -unique $edges]
}

# Tell whether a macro master has its signal pins on its west edge when unturned
proc pins_on_west {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0}]
}

# The orientation that turns a macro's pins to the centre from its edge
proc facing_orientation {master edge} {
  set west [pins_on_west $master]
  if {$edge eq "west"} {
    return [expr {$west ? "MY" : "R0"}]
  }
  return [expr {$west ? "R0" : "MY"}]
}

# Tell whether a flop captures a signal from another clock, as a synchronizer's first stage does
proc captures_crossing {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential]} {
      set source_clocks [get_property [get_pins -of_objects [sta::db_inst_to_sta $source] -filter "is_clock"] clocks]
      return [expr {[llength $source_clocks] > 0 && [get_name $source_clocks] ne $clock}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# Read the pin order file into a list of pins for each short edge
proc read_pin_order {path} {
  set pin_edges {south {} north {}}
  set order_file [open $path]
  foreach line [split [read $order_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set edge [lindex $line 0]
    if {![dict exists $pin_edges $edge]} {
      error "pins: unknown edge $edge in $path"
    }
    foreach word [lrange $line 1 end] {
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          dict lappend pin_edges $edge "$bus\[$bit\]"
        }
      } else {
        dict lappend pin_edges $edge $word
      }
    }
  }
  close $order_file
  return $pin_edges
}

# Read the grade's setting and the constraints, stopping on a line that matches nothing or an endpoint left unconstrained
proc read_constraints {} {
  read_sdc $::env(GRADE_SDC)
  with_output_to_variable sdc_log { read_sdc $::env(SDC) }
  puts $sdc_log
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
  if {$unmatched > 0} {
    error "constraints: $unmatched objects in $::env(SDC) match nothing"
  }
  source $::rc_script
  with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }

  # Leave out scan inputs that are not stitched yet, since they have no path at all
  set open_inputs {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        dict set open_inputs "[get_full_name [sta::db_inst_to_sta $inst]]/[[$iterm getMTerm] getName]" 1
      }
    }
  }

  # Leave out input ports that nothing reads, which propagated clocks list as endpoints
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      dict set open_inputs [$bterm getName] 1
    }
  }
  # Leave out the pins of spare cells that are still on their group's tie net, since a spare flop has no clock
  set spare_pattern [expr {[info exists ::spare_prefix] ? "${::spare_prefix}_*" : ""}]
  set unconstrained {}
  foreach line [split $setup_log \n] {
    if {$spare_pattern ne "" && [regexp {^  (\S+)$} $line -> pin_name] && [string match $spare_pattern $pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {[llength $net] == 1 && [string match "${::spare_prefix}_*_low" [get_full_name $net]]} {
        continue
      }
    }
    if {[regexp {^  (\S+)$} $line -> pin_name] && ![dict exists $open_inputs $pin_name]} {
      lappend unconstrained $pin_name
    }
  }
  if {[llength $unconstrained] > 0} {
    puts [join [lrange $unconstrained 0 49] \n]
    error "constraints: [llength $unconstrained] endpoints are unconstrained"
  }
}

# Stop on a macro outside the core, off the manufacturing grid or over another one
proc check_macros {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "macros: [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macros: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: [$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] legal"
}

# Stop on a supply pin without its net or a supply net that does not reach the grid
proc check_supply_pins {report_prefix} {
  set unconnected {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "grid: [llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net -error_file ${report_prefix}_$net.rpt
  }
}

# Open the database of an earlier stage
proc open_stage {name} {
  read_db $::layout_dir/$name.odb
  read_constraints
}

# Save the database, the DEF and the stage's figures
proc save_stage {name args} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set figures [open $::layout_dir/$name.figures w]
  puts $figures "runtime_s [format %.1f $seconds]"
  foreach {key value} $args {
    puts $figures "$key $value"
  }
  close $figures
  puts "stage $name saved after [format %.1f $seconds] s"
}
