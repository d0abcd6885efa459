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

  # Leave each macro up to eight rows to find a row that puts its pins on tracks
  set stack 0.0
  foreach {edge height} $columns {
    set count 0
    foreach entry [dict get $band_macros $band] {
      incr count [expr {[lindex $entry 1] eq $edge}]
    }
    set stack [expr {max($stack, $height + 2 * $macro_halo_y + 8 * $count * $row_height)}]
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
  if {$height < [dict get $macro_stack $band]} {
    dict set heights $band [list fixed [dict get $macro_stack $band]]
    set fixed_height [expr {$fixed_height + [dict get $macro_stack $band]}]
  } else {
    dict set heights $band [list free $height]
    set free_need [expr {$free_need + $height}]
  }
}

# Share the rest of the core among the bands that their cells size
set scale [expr {($core_height - $fixed_height) / $free_need}]
set band_edges {}
set bottom $core_bottom
set band_names [dict keys $band_cells]
foreach band $band_names {
  lassign [dict get $heights $band] kind height
  if {$kind eq "free"} {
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
    set y [expr {$core_bottom + floor(((($bottom + $top - $height) / 2) - 4 * [llength $column] * $row_height - $core_bottom) / $row_height) * $row_height}]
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
