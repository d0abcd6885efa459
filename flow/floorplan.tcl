# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source_settings floorplan

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints

# Map each unit to its band
set unit_band {}
set band_cells {}
set band_macros {}
foreach {band units} $bands {
  foreach unit $units {
    dict set unit_band $unit $band
  }
  dict set band_cells $band 0.0
  dict set band_macros $band {}
}

# Label the cells that synthesis left named with their unit
set unit_of {}
set queue {}
foreach inst [[block] getInsts] {
  regexp {^[^./\\]*} [$inst getName] unit
  if {[dict exists $unit_band $unit]} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}

# Give each unnamed cell the unit of the nearest labelled cell that it drives
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {![dict exists $unit_of $source]} {
        dict set unit_of $source [dict get $unit_of $inst]
        lappend next $source
      }
    }
  }
  set queue $next
}

# Sum the cell area of each band
set cell_area 0.0
set other_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $unit_of $inst]} {
    set band [dict get $unit_band [dict get $unit_of $inst]]
    dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}

# Give every macro its place from the table
set macro_area 0.0
set macro_band {}
foreach inst $macros {
  set name [$inst getName]
  set places {}
  foreach {pattern band edge index} $macro_places {
    if {[string match $pattern $name]} {
      lappend places [list $band $edge $index]
    }
  }
  if {[llength $places] != 1} {
    error "floorplan: macro $name matches [llength $places] entries of the macro table"
  }
  lassign [lindex $places 0] band edge index
  dict lappend band_macros $band [list $index $edge $inst]
  dict set macro_band $inst $band
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach {pattern band edge index} $macro_places {
  set found 0
  foreach inst $macros {
    incr found [string match $pattern [$inst getName]]
  }
  if {$found != 1} {
    error "floorplan: macro pattern $pattern matches $found instances"
  }
}
set unknown_units {}
foreach inst [[block] getInsts] {
  if {[regexp {^(u_[^./\\]*)[./\\]} [$inst getName] -> unit] && ![dict exists $unit_band $unit]} {
    dict set unknown_units $unit 1
  }
}
if {[dict size $unknown_units] > 0} {
  puts "floorplan: units in no band, spread with the glue logic: [dict keys $unknown_units]"
}
puts [format "netlist: %.1f um2 of cells (%.1f outside the bands), %.1f um2 in %d macros" \
  $cell_area $other_area $macro_area [llength $macros]]

# Size the core for the utilization, keeping the die at the aspect ratio
set site_object [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {$aspect_ratio * 2 * $core_margin_x - 2 * $core_margin_y}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
if {$frozen_die_width ne ""} {
  set core_width [expr {$frozen_die_width - 2 * $core_margin_x}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$aspect_ratio * $die_width}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_height [expr {floor($core_height / $row_height + 1e-6) * $row_height}]
set core_left $core_margin_x
set core_bottom [expr {($die_height - $core_height) / 2}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_script
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Work out the hold-buffer strip at each macro's pin edge
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set strip_width {}
foreach inst $macros {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set edge_length [microns [$master getHeight]]
  set width [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($edge_length * $hold_strip_density)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  dict set strip_width [$master getName] $width
}

# Work out each band's height from its cells and its macro columns
set macro_need {}
set macro_stack {}
foreach {band units} $bands {
  set columns {}
  foreach entry [dict get $band_macros $band] {
    lassign $entry index edge inst
    set master [$inst getMaster]
    set width [expr {[microns [$master getWidth]] + $macro_halo_x + [dict get $strip_width [$master getName]]}]
    set height [microns [$master getHeight]]
    dict set columns $edge [expr {[dict exists $columns $edge] ? [dict get $columns $edge] + $height : $height}]
    dict set macro_need $band [expr {([dict exists $macro_need $band] ? [dict get $macro_need $band] : 0) + $width * $height}]
  }

  # Leave each macro up to eight rows, or the level's own count, to find a row that puts its pins on tracks
  set align_rows [expr {[info exists macro_align_rows] ? $macro_align_rows : 8}]
  set stack 0.0
  foreach {edge height} $columns {
    set count 0
    foreach entry [dict get $band_macros $band] {
      incr count [expr {[lindex $entry 1] eq $edge}]
    }
    set stack [expr {max($stack, $height + 2 * $macro_halo_y + $align_rows * $count * $row_height)}]
  }
  dict set macro_stack $band $stack
}
set fixed_height 0.0
set free_need 0.0
set heights {}
foreach {band units} $bands {
  set need [expr {[dict get $band_cells $band] / $band_density}]
  if {[dict exists $macro_need $band]} {
    set need [expr {$need + [dict get $macro_need $band]}]
  }
  set height [expr {$need / $core_width}]
  if {[info exists band_fixed_heights] && [dict exists $band_fixed_heights $band]} {
    dict set heights $band [list fixed [dict get $band_fixed_heights $band]]
    set fixed_height [expr {$fixed_height + [dict get $band_fixed_heights $band]}]
  } elseif {$height < [dict get $macro_stack $band]} {
    dict set heights $band [list fixed [dict get $macro_stack $band]]
    set fixed_height [expr {$fixed_height + [dict get $macro_stack $band]}]
  } else {
    dict set heights $band [list free $height]
    set free_need [expr {$free_need + $height}]
  }
}

# Share the rest of the core among the bands that their cells size. By default the whole need of a band is
# scaled; with band_share cells, a band's macro footprint keeps its height and only its cells' share is
# scaled, so that every such band ends at the same cell density.
set scale [expr {($core_height - $fixed_height) / $free_need}]
if {[info exists band_share] && $band_share eq "cells"} {
  set free_macro_height 0.0
  foreach {band units} $bands {
    if {[lindex [dict get $heights $band] 0] eq "free" && [dict exists $macro_need $band]} {
      set free_macro_height [expr {$free_macro_height + [dict get $macro_need $band] / $core_width}]
    }
  }
  set cell_scale [expr {($core_height - $fixed_height - $free_macro_height) / ($free_need - $free_macro_height)}]
}
set band_edges {}
set bottom $core_bottom
set band_names [dict keys $band_cells]
foreach band $band_names {
  lassign [dict get $heights $band] kind height
  if {$kind eq "free" && [info exists cell_scale]} {
    set macro_height [expr {[dict exists $macro_need $band] ? [dict get $macro_need $band] / $core_width : 0.0}]
    set height [expr {($height - $macro_height) * $cell_scale + $macro_height}]
  } elseif {$kind eq "free"} {
    set height [expr {$height * $scale}]
  }
  set top [expr {$core_bottom + round(($bottom - $core_bottom + $height) / $row_height) * $row_height}]
  if {$band eq [lindex $band_names end]} {
    set top $core_top
  }
  dict set band_edges $band [list [format %.3f $bottom] [format %.3f $top]]
  set bottom $top
}
set band_report [open $layout_dir/bands.txt w]
puts $band_report [format "%-10s %9s %9s %9s %9s %8s" band bottom top cells_um2 macros_um2 density]
foreach band $band_names {
  lassign [dict get $band_edges $band] bottom top
  set macro_footprint [expr {[dict exists $macro_need $band] ? [dict get $macro_need $band] : 0}]
  set room [expr {($top - $bottom) * $core_width - $macro_footprint}]
  puts $band_report [format "%-10s %9.2f %9.2f %9.1f %9.1f %7.1f%%" $band $bottom $top \
    [dict get $band_cells $band] $macro_footprint [expr {100 * [dict get $band_cells $band] / $room}]]
}
close $band_report
puts [exec cat $layout_dir/bands.txt]

# Place the macros flush with the core edge, pins facing the centre
foreach band $band_names {
  set entries [lsort -integer -index 0 [dict get $band_macros $band]]
  if {$entries eq ""} {
    continue
  }
  lassign [dict get $band_edges $band] bottom top
  foreach edge {west east} {
    set column {}
    set height 0.0
    foreach entry $entries {
      if {[lindex $entry 1] eq $edge} {
        lappend column [lindex $entry 2]
        set height [expr {$height + [microns [[[lindex $entry 2] getMaster] getHeight]]}]
      }
    }
    set y [expr {$core_bottom + floor(((($bottom + $top - $height) / 2) - $align_rows / 2 * [llength $column] * $row_height - $core_bottom) / $row_height) * $row_height}]
    foreach inst $column {
      set master [$inst getMaster]
      set orientation [facing_orientation $master $edge]
      if {$edge eq "west"} {
        set x $core_left
      } else {
        set x [expr {$core_right - [microns [$master getWidth]]}]
      }

      # Move up by rows until the pins sit on their layer's tracks
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          break
        }
      }
      set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_grid [[block] findTrackGrid [$pin_shape getTechLayer]]
      lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
      set pin_centre [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
      set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
      set tries 0
      while {([dbu $y] + $pin_centre - $track_origin) % $track_step != 0} {
        set y [expr {$y + $row_height}]
        if {[incr tries] > 64} {
          error "macros: no row puts the pins of [$inst getName] on tracks"
        }
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set y [expr {$y + [microns [$master getHeight]]}]
    }
  }
}

# Keep global placement out of the hold-buffer strips
foreach inst $macros {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [dict get $strip_width [$master getName]]
  if {[microns [$box xMin]] <= $core_left} {
    set x1 [expr {[microns [$box xMax]] + $macro_halo_x}]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [expr {[microns [$box xMin]] - $macro_halo_x}]
    set x1 [expr {$x2 - $width}]
  }
  create_blockage -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] -soft
}

# Read the pin order
set pin_edges [read_pin_order $pin_order_file]

# Check that the order names every port once
set ordered [concat [dict get $pin_edges south] [dict get $pin_edges north]]
set ports {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {[lsearch -exact $ordered $port] < 0} {
    lappend missing $port
  }
}
if {[llength $missing] > 0 || [llength [lsort -unique $ordered]] != [llength $ordered] || [llength $ordered] != [llength $ports]} {
  error "pins: the order has [llength $ordered] entries for [llength $ports] ports; missing: $missing"
}

# Spread each edge's pins across the core width on the pin layer's tracks
set track_grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]]
set track_origin [microns [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [microns [lindex [$track_grid getGridPatternX 0] 2]]
set pin_table [open $layout_dir/pins.txt w]
foreach edge {south north} {
  set names [dict get $pin_edges $edge]
  set slot [expr {$core_width / [llength $names]}]
  set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  set index 0
  foreach name $names {
    set x [expr {$core_left + ($index + 0.5) * $slot}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth]
    puts $pin_table [format "%-6s %-18s %8.3f" $edge $name $x]
    incr index
  }
}
close $pin_table

# Keep signals on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Fill-only edge rows, where the settings ask: each bare row edge gets hard placement blockages one row high
# between the taps and end caps that already stand on it, so that only taps and fillers, whose gates all end
# alike, stand there
if {[info exists edge_fill_rows] && $edge_fill_rows} {
  set edge_length 0.0
  set blockages 0
  set edges [bare_row_edges]
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    set taken {}
    foreach inst [[block] getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box yMin] < $y2 && $y1 < [$box yMax] && [$box xMin] < $x2 && $x1 < [$box xMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set x $x1
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $x2 $x2]]] {
      lassign $span t1 t2
      if {$t1 > $x} {
        odb::dbBlockage_create [block] $x $y1 $t1 $y2
        incr blockages
      }
      set x [expr {max($x, $t2)}]
    }
    set edge_length [expr {$edge_length + [microns [expr {$x2 - $x1}]]}]
  }
  puts [format "edges: %d bare row edges, %.1f um of rows kept for taps and fillers, %d blockages" [llength $edges] $edge_length $blockages]
}

# Spare cells, where the settings give them: groups of gates and flops in a grid over the core, each cell's
# inputs on the group's tie cell and its outputs open, placed and fixed before global placement and kept
# untouched by later stages, so that a later fix can be made in metal alone
if {[info exists spare_cells] && [llength $spare_cells] > 0} {
  set site_dbu [dbu $site_width]
  set row_dbu [dbu $row_height]
  set row_orientation {}
  foreach row_object [[block] getRows] {
    dict set row_orientation [lindex [$row_object getOrigin] 1] [$row_object getOrient]
  }

  # Boxes that a spare may not overlap: macros with their keep-outs, the hold-buffer strips and placed cells
  set taken {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend taken [list [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
        [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
    } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc spare_free {box taken} {
    lassign $box x1 y1 x2 y2
    foreach other $taken {
      lassign $other ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        return 0
      }
    }
    return 1
  }

  # Each group: the tie cell, then the cells, in rows of at most the group width; a group that meets a macro,
  # its keep-out or its strip, or a tap, moves by sites, then by rows, to the nearest free place
  set tie_master [[ord::get_db] findMaster $spare_tie]
  set masters [list $tie_master]
  foreach name $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master
  }
  set offsets {}
  set row 0
  set x 0
  set width_dbu [dbu $spare_group_width]
  foreach master $masters {
    if {$x > 0 && $x + [$master getWidth] > $width_dbu} {
      incr row
      set x 0
    }
    lappend offsets [list $x [expr {$row * $row_dbu}]]
    incr x [$master getWidth]
  }
  set group_rows [expr {$row + 1}]
  set spare_report [open $layout_dir/spares.txt w]
  puts $spare_report [format "%-24s %-22s %8s %8s %s" instance master x_um y_um orientation]
  set group 0
  set rows_in_core [expr {round([dbu $core_height] / double($row_dbu))}]
  foreach {x_fraction y_fraction} $spare_places {
    if {1} {
      set x0 [expr {[dbu $core_left] + round(([dbu $core_width] * $x_fraction - $width_dbu / 2.0) / $site_dbu) * $site_dbu}]
      set row0 [expr {round(($rows_in_core * $y_fraction) - $group_rows / 2.0)}]
      set found 0
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 30 -30} {
        set base_row [expr {$row0 + $step}]
        if {$base_row < 0 || $base_row + $group_rows > $rows_in_core} {
          continue
        }
        set y_base [expr {[dbu $core_bottom] + $base_row * $row_dbu}]
        set limit [expr {[dbu $core_right] - $width_dbu}]
        for {set shift 0} {$shift <= [dbu $core_width]} {incr shift $site_dbu} {
          foreach x [list [expr {$x0 + $shift}] [expr {$x0 - $shift}]] {
            if {$x < [dbu $core_left] || $x > $limit} {
              continue
            }
            set ok 1
            foreach master $masters offset $offsets {
              lassign $offset dx dy
              set box [list [expr {$x + $dx}] [expr {$y_base + $dy}] [expr {$x + $dx + [$master getWidth]}] [expr {$y_base + $dy + $row_dbu}]]
              if {![spare_free $box $taken]} {
                set ok 0
                break
              }
            }
            if {$ok} {
              set found 1
              break
            }
          }
          if {$found} {
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        error "spares: no free place for group $group near ($x_fraction, $y_fraction) of the core"
      }

      # Create the group, tie every input low and fix it in place
      set tie [odb::dbInst_create [block] $tie_master [format "%s_%02d_tie" $spare_prefix $group]]
      set tie_net [odb::dbNet_create [block] [format "%s_%02d_low" $spare_prefix $group]]
      [$tie findITerm L] connect $tie_net
      set index 0
      foreach master $masters offset $offsets {
        lassign $offset dx dy
        if {$master eq $tie_master} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create [block] $master [format "%s_%02d_%02d" $spare_prefix $group $index]]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          incr index
        }
        set y [expr {$y_base + $dy}]
        set orientation [dict get $row_orientation $y]
        $inst setOrient $orientation
        $inst setLocation [expr {$x + $dx}] $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $spare_report [format "%-24s %-22s %8.3f %8.3f %s" [$inst getName] [$master getName] \
          [microns [$box xMin]] [microns [$box yMin]] $orientation]
      }
      $tie_net setDoNotTouch 1
      incr group
    }
  }
  close $spare_report
  global_connect
  puts "spares: $group groups of [llength $masters] cells, [expr {$group * [llength $masters]}] cells"
}

# Check the macros
check_macros
foreach inst $macros {
  lassign [dict get $band_edges [dict get $macro_band $inst]] bottom top
  if {[microns [[$inst getBBox] yMin]] < $bottom || [microns [[$inst getBBox] yMax]] > $top} {
    error "macros: [$inst getName] leaves its band"
  }
}

# Keep the band edges and the utilization in the database for the later stages and the checks
set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbStringProperty_create [block] band_edges $band_edges
odb::dbStringProperty_create [block] floorplan_utilization $floorplan_utilization

save_stage floorplan utilization_pct [format %.2f [expr {100 * $floorplan_utilization}]]
