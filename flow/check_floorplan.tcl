# Floorplan and scan checks

source [file join [file dirname [info script]] setup.tcl]
source_settings floorplan
source_settings scan
set checked_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail_place"}]
open_stage $checked_stage

# Targets; a level's settings may give its own utilization at the floorplan and band density at placement
set target_utilization [expr {[info exists check_utilization] ? $check_utilization : 0.54}]
set target_aspect_ratio 5
set target_band_density [expr {[info exists check_band_density] ? $check_band_density : 0.70}]
set target_chains {core_clk 7 fab_clk 1}
set target_chain_reach 50.0
set target_signal_layers {M2 M7}
set target_supply_pin_layer M9

set passed 0
set failed 0
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
proc verdict {name ok detail} {
  if {$::only ne "" && $name ni $::only} {
    return
  }
  if {$ok} {
    incr ::passed
    puts "check $name: pass, $detail"
  } else {
    incr ::failed
    puts "check $name: FAIL, $detail"
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

lassign [box_microns [[block] getDieArea]] die_left die_bottom die_right die_top
lassign [box_microns [[block] getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# Sort the instances
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization at the floorplan
set property [odb::dbStringProperty_find [block] floorplan_utilization]
set floorplan_utilization [expr {$property eq "NULL" ? 0.0 : [$property getValue]}]
set placed_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed_utilization [expr {$placed_area / ($core_width * ($core_top - $core_bottom))}]
verdict utilization [expr {abs($floorplan_utilization - $target_utilization) <= 0.005 && $utilization == $target_utilization}] \
  [format "%.2f%% at the floorplan (setting %.2f), %.2f%% with taps, scan and repair" \
    [expr {100 * $floorplan_utilization}] $utilization [expr {100 * $placed_utilization}]]

# Outline
set ratio [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
verdict outline [expr {abs($ratio - $target_aspect_ratio) < 0.001}] \
  [format "die %.3f x %.3f um, height over width %.3f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]

# Instance area in each band
set property [odb::dbStringProperty_find [block] band_edges]
if {$property eq "NULL"} {
  verdict bands 0 "the database holds no band edges"
} else {
  set band_edges [$property getValue]
  set band_area {}
  foreach band [dict keys $band_edges] {
    dict set band_area $band 0.0
  }
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2}]
    foreach {band edges} $band_edges {
      lassign $edges bottom top
      if {$centre >= $bottom && $centre < $top} {
        dict set band_area $band [expr {[dict get $band_area $band] + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  set worst 0.0
  set details {}
  set previous_top $core_bottom
  set contiguous 1
  foreach {band edges} $band_edges {
    lassign $edges bottom top
    set contiguous [expr {$contiguous && abs($bottom - $previous_top) < 1e-6}]
    set previous_top $top
    set room [expr {($top - $bottom) * $core_width}]
    foreach inst $macros {
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      set covered [expr {max(0.0, min($y2 + $macro_halo_y, $top) - max($y1 - $macro_halo_y, $bottom))}]
      set room [expr {$room - $covered * ($x2 - $x1 + $macro_halo_x)}]
    }
    set density [expr {[dict get $band_area $band] / $room}]
    set worst [expr {max($worst, $density)}]
    lappend details [format "%s %.1f%%" $band [expr {100 * $density}]]
  }
  set contiguous [expr {$contiguous && abs($previous_top - $core_top) < 1e-6}]
  verdict bands [expr {$worst <= $target_band_density && $contiguous}] \
    "[join $details {, }] (limit [expr {round(100 * $target_band_density)}]%)"
}

# Keep-outs and hold-buffer strips at the macros
set intruders 0
set strips 0
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set halo [list [expr {$x1 - $macro_halo_x + 1e-3}] [expr {$y1 - $macro_halo_y + 1e-3}] [expr {$x2 + $macro_halo_x - 1e-3}] [expr {$y2 + $macro_halo_y - 1e-3}]]
  foreach cell $cells {
    if {[overlap $halo [box_microns [$cell getBBox]]]} {
      incr intruders
    }
  }
  set pin_side [expr {abs($x1 - $core_left) < 1e-6 ? $x2 + $macro_halo_x : $x1 - $macro_halo_x}]
  foreach blockage [[block] getBlockages] {
    lassign [box_microns [$blockage getBBox]] bx1 by1 bx2 by2
    if {[$blockage isSoft] && (abs($bx1 - $pin_side) < 1e-3 || abs($bx2 - $pin_side) < 1e-3) && abs($by1 - $y1) < 1e-3 && abs($by2 - $y2) < 1e-3} {
      incr strips
    }
  }
}
verdict keepouts [expr {$intruders == 0 && $strips == [llength $macros]}] \
  "$intruders cells inside the macro halos, $strips hold-buffer strips for [llength $macros] macros"

# Pin sides and order
set pin_edges [read_pin_order $pin_order_file]
set sides {north 0 south 0 east 0 west 0 unplaced 0}
set positions {}
set misplaced {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    dict incr sides unplaced
    continue
  }
  lassign [box_microns [[lindex $pins 0] getBBox]] x1 y1 x2 y2
  if {abs($y2 - $die_top) < 1e-3} {
    set side north
  } elseif {abs($y1 - $die_bottom) < 1e-3} {
    set side south
  } elseif {abs($x1 - $die_left) < 1e-3} {
    set side west
  } else {
    set side east
  }
  dict incr sides $side
  dict set positions [$bterm getName] [list $side [expr {($x1 + $x2) / 2}]]
}
foreach edge {south north} {
  set last -1.0
  foreach name [dict get $pin_edges $edge] {
    if {![dict exists $positions $name]} {
      lappend misplaced $name
      continue
    }
    lassign [dict get $positions $name] side x
    if {$side ne $edge || $x <= $last} {
      lappend misplaced $name
    }
    set last $x
  }
}
verdict pins [expr {[dict get $sides east] + [dict get $sides west] + [dict get $sides unplaced] == 0 && [llength $misplaced] == 0}] \
  "[dict get $sides south] south, [dict get $sides north] north, [dict get $sides east] east, [dict get $sides west] west, [dict get $sides unplaced] unplaced, [llength $misplaced] out of order[expr {[llength $misplaced] ? " ([lrange $misplaced 0 3])" : ""}]"

# Macro places and orientation
set wrong {}
foreach inst $macros {
  set entry {}
  foreach {pattern band edge index} $macro_places {
    if {[string match $pattern [$inst getName]]} {
      set entry [list $band $edge]
    }
  }
  if {$entry eq ""} {
    lappend wrong "[$inst getName] has no place"
    continue
  }
  lassign $entry band edge
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set flush [expr {$edge eq "west" ? abs($x1 - $core_left) < 1e-6 : abs($x2 - $core_right) < 1e-6}]
  set orientation [$inst getOrient]
  set expected [facing_orientation [$inst getMaster] $edge]
  lassign [dict get $band_edges $band] bottom top
  if {!$flush || $orientation ne $expected || $y1 < $bottom || $y2 > $top || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] $orientation at [format %.3f,%.3f $x1 $y1]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box_microns [$inst getBBox]] [box_microns [$other getBBox]]]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $wrong] == 0 && [llength $macros] == [llength $macro_places] / 4}] \
  "[llength $macros] macros flush with the core edge, pins to the centre[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"

# Follow a scan path through buffers and inverters to the next scan input or a port
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getMTerm] getName] eq "Y"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace the chains from scan_in to scan_out
set chain_faults {}
set chain_sizes {}
set stitched {}
foreach {clock indices} $chains {
  foreach index $indices {
    set net [[[block] findBTerm "$scan_in_bus\[$index\]"] getNet]
    set flops {}
    set end ""
    while {1} {
      set next [scan_successors $net]
      set flop_steps [lsearch -all -inline -index 0 $next flop]
      set port_steps [lsearch -all -inline -index 0 $next port]
      if {[llength $flop_steps] == 1 && [lsearch -exact $flops [lindex $flop_steps 0 1]] < 0} {
        set inst [lindex $flop_steps 0 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $flop_steps] == 0 && [llength $port_steps] >= 1} {
        set end [lindex $port_steps 0 1]
      }
      break
    }
    if {$end ne "$scan_out_bus\[$index\]" || [llength $flops] == 0} {
      lappend chain_faults "chain $index breaks after [llength $flops] flops"
      continue
    }
    set domains {}
    foreach inst $flops {
      dict set stitched $inst 1
      set clocks [get_property [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == CLK"] clocks]
      foreach clock_object $clocks {
        dict set domains [get_name $clock_object] 1
      }
    }
    if {[dict keys $domains] ne $clock} {
      lappend chain_faults "chain $index holds flops of [dict keys $domains]"
    }
    if {[captures_crossing [lindex $flops end] $clock]} {
      lappend chain_faults "chain $index ends on a synchronizer's first stage"
    }
    foreach {end_name inst} [list first [lindex $flops 0] last [lindex $flops end]] {
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      if {$die_top - ($y1 + $y2) / 2 > $target_chain_reach} {
        lappend chain_faults [format "chain %d %s flop %.1f um from the north edge" $index $end_name [expr {$die_top - ($y1 + $y2) / 2}]]
      }
    }
    lappend chain_sizes "$index:[llength $flops]"
  }
}
set spare_pattern [expr {[info exists spare_prefix] ? "${spare_prefix}_*" : ""}]
set scan_flops 0
foreach inst $cells {
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    continue
  }
  incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}
set count_ok 1
foreach {clock count} $target_chains {
  set count_ok [expr {$count_ok && [dict exists $chains $clock] && [llength [dict get $chains $clock]] == $count}]
}
verdict chains [expr {[llength $chain_faults] == 0 && $count_ok && [dict size $stitched] == $scan_flops && $chain_end_reach <= $target_chain_reach}] \
  "[llength $chain_sizes] chains ([join $chain_sizes { }]), [dict size $stitched] of $scan_flops scan flops stitched[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 3]" : ""}]"

# Routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [[block] getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [[block] getMaxRoutingLayer]] getName]
set stray_pins 0
set supply_pins 0
foreach bterm [[block] getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        incr supply_pins
        incr stray_pins [expr {[[$box getTechLayer] getName] ne $target_supply_pin_layer}]
      } elseif {$layer < [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel] || $layer > [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]} {
        incr stray_pins
      }
    }
  }
}
verdict layers [expr {"$lowest $highest" eq $target_signal_layers && $signal_layers eq [join $target_signal_layers -] && $stray_pins == 0 && $supply_pins > 0}] \
  "signals on $lowest to $highest (setting $signal_layers), $supply_pins supply pins on $target_supply_pin_layer, $stray_pins pins on other layers"

# Spare cells: every group complete, fixed and untouchable, inputs on its tie cell, outputs open, at the place
# that the floorplan gave it, and every other standard cell within reach of a group
if {$spare_pattern ne ""} {
  set faults {}
  set groups {}
  set group_size [expr {[llength $spare_cells] + 1}]
  set floorplan_places {}
  set places_file [open [expr {[info exists ::env(SPARE_PLACES)] ? $::env(SPARE_PLACES) : "$layout_dir/spares.txt"}]]
  foreach line [lrange [split [read $places_file] \n] 1 end] {
    if {[llength $line] == 5} {
      dict set floorplan_places [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $places_file

  # A spare-cell ECO's map names the spares that it uses: those keep their places and read no tie net
  set used_spares [dict create]
  if {[info exists ::env(SPARE_MAP)]} {
    source $::env(SPARE_MAP)
    foreach gate $spare_gates {
      dict set used_spares [lindex $gate 0] 1
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} {
      continue
    }
    regexp {^[^_]+_(\d+)_} $name -> group
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    dict lappend groups $group [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $floorplan_places $name] || [dict get $floorplan_places $name] ne [list $master_name [format %.3f $x1] [format %.3f $y1] [$inst getOrient]]} {
      lappend faults "$name moved or changed"
    }
    if {[dict exists $used_spares $name]} {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name not fixed"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && ($net eq "NULL" || [string match spare_*_low [$net getName]])} {
          lappend faults "$name/[[$iterm getMTerm] getName] of a used spare is open or tied"
        }
      }
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend faults "$name not fixed and untouchable"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] || ![string match $spare_pattern [[$driver getInst] getName]]} {
          lappend faults "$name/[[$iterm getMTerm] getName] not tied"
        }
      } elseif {$net ne "NULL" && ![string match TIE* $master_name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/[[$iterm getMTerm] getName] drives a load"
      }
    }
  }
  set incomplete 0
  set centres {}
  foreach {group members} $groups {
    incr incomplete [expr {[llength $members] != $group_size}]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set reach 0.0
  set farthest none
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match $spare_pattern [$inst getName]] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [format "%s at %.1f,%.1f" [$inst getName] $x $y]
    }
  }
  verdict spares [expr {[llength $faults] == 0 && $incomplete == 0 && [dict size $groups] == [dict size $floorplan_places] / $group_size && [dict size $groups] > 0 && $reach <= $spare_reach}] \
    [format "%d groups of %d cells, %d incomplete, %d used, farthest cell %.1f um from a group (limit %.1f), %s%s" [dict size $groups] $group_size $incomplete [dict size $used_spares] $reach $spare_reach $farthest \
      [expr {[llength $faults] ? ", faults: [lrange $faults 0 3]" : ""}]]
}

# Edge rows: where the level keeps its bare row edges for taps and fillers, no other cell may stand on one,
# since a single gate that ends short of both neighbours' gates there breaks the deck's gate pitch check
if {[info exists edge_fill_rows] && $edge_fill_rows} {
  set edges [bare_row_edges]
  set offenders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    set inst_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach edge $edges {
      if {[overlap $inst_box $edge]} {
        lappend offenders "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
  }
  set length 0.0
  foreach edge $edges {
    set length [expr {$length + [microns [expr {[lindex $edge 2] - [lindex $edge 0]}]]}]
  }
  verdict edge-rows [expr {[llength $edges] > 0 && [llength $offenders] == 0}] \
    [format "%d bare row edges, %.1f um, %d other cells on them%s" [llength $edges] $length [llength $offenders] \
      [expr {[llength $offenders] ? ": [lrange $offenders 0 3]" : ""}]]
}

puts "floorplan checks on $checked_stage: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
