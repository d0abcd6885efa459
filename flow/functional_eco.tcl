# Functional ECO on a routed database

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings repair
source_settings route
source_settings scan
source_settings final
set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_constraints
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_EDITS)

# Name an instance as the database holds a flattened name
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# Keep each net whose pins change, to route it again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The net of a reference: a new net, an unchanged cell's output, or an input port after its buffer
proc reference_net {ref} {
  lassign $ref kind first second
  switch $kind {
    new {
      set net [[block] findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $first]
      }
      return $net
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [block] [[block] makeNewNetName]]
      }
      return [$iterm getNet]
    }
    port {
      set net [[[block] findBTerm $first] getNet]
      set port_loads [$net getITerms]
      if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

# Record where every start cell stands
set start_places [dict create]
set start_cells {}
remove_fillers
foreach inst [[block] getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  lappend start_cells $inst
}
puts "eco: [llength $start_cells] start cells, fill removed"
global_route -start_incremental

# Create the copied cone cells and the new registers, as scan flops of the same drive
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] [db_name $name]]
  lappend new_cells $inst
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name connections siblings
  if {![dict exists $scan_flops $master_name]} {
    error "eco: no scan flop for $master_name of $name"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_flops $master_name]] [db_name $name]]
  lappend new_cells $inst
  lappend new_registers [list $inst $siblings]
}

# Join their pins
foreach cell [concat $eco_cells $eco_registers] {
  lassign $cell name master_name connections
  set inst [find_inst $name]
  foreach connection $connections {
    connect [$inst findITerm [lindex $connection 0]] [reference_net [lrange $connection 1 end]]
  }
}

# Move each changed pin of an unchanged cell to its new cone
foreach reconnection $eco_reconnections {
  lassign $reconnection name pin
  connect [[find_inst $name] findITerm $pin] [reference_net [lrange $reconnection 2 end]]
}
puts "eco: [llength $eco_cells] cone cells and [llength $eco_registers] registers added, [llength $eco_reconnections] pins moved"

# Remove the cells that now drive nothing, and their input nets where those die too
set removed {}
set pending [dict keys $touched]
while {[llength $pending] > 0} {
  set net [[block] findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set used 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$used} {
    continue
  }
  lappend removed [$inst getName]
  foreach input $inputs {
    dict set touched $input 1
  }
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  set pending [concat $pending $inputs]
}
set report [open $report_dir/eco_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report
puts "eco: [llength $removed] cells removed, listed in $report_dir/eco_removed.txt"
global_connect

# Take the start cells again by name, since the removed ones are gone
proc start_cells_left {} {
  set cells {}
  foreach name [dict keys $::start_places] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

set start_cells [start_cells_left]

# Place each new cell at the mean of the cells that it drives, or of all that it joins where it drives none
# that stands yet or is a register, and legalize with every start cell locked. Weak copied gates then sit beside
# their loads, and the stronger drivers of the database take the long wires.
proc joined_points {inst} {
  set load_points {}
  set all_points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $::cell_points $other_inst]} {
        continue
      }
      lappend all_points [dict get $::cell_points $other_inst]
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend load_points [dict get $::cell_points $other_inst]
      }
    }
  }
  if {[llength $load_points] > 0 && ![[$inst getMaster] isSequential]} {
    return $load_points
  }
  return $all_points
}

set cell_points [dict create]
foreach inst $start_cells {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    dict set cell_points $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set core [[block] getCoreArea]
set unplaced $new_cells
for {set round 0} {$round < 30} {incr round} {
  set next_unplaced {}
  foreach inst $new_cells {
    set points [joined_points $inst]
    if {[llength $points] == 0} {
      lappend next_unplaced $inst
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set cell_points $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  set unplaced $next_unplaced
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells join no placed cell"
}
foreach inst $new_cells {
  lassign [dict get $cell_points $inst] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x - [[$inst getMaster] getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_start_cells {} {
  foreach inst $::start_cells {
    if {![catch {$inst getName}] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set ::locked $inst 1
    }
  }
}

proc unlock_start_cells {} {
  foreach inst [dict keys $::locked] {
    $inst setPlacementStatus PLACED
  }
  set ::locked [dict create]
}

set locked [dict create]
lock_start_cells
detailed_placement
check_placement -verbose
unlock_start_cells

# Join each new register's clock to the leaf of the nearest register that shares it, at most a few on one leaf,
# so that no leaf's load grows much past what the tree was built for, and its scan enable to that register's
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set groups [dict create]
set leaf_added [dict create]
set leaf_limit 4
foreach entry $new_registers {
  lassign $entry inst siblings
  set candidates [lmap name $siblings {find_inst $name}]
  while 1 {
    set sibling [nearest $inst $candidates]
    if {$sibling eq ""} {
      error "eco: every clock leaf near [$inst getName] has $leaf_limit new sinks"
    }
    set leaf [[$sibling findITerm CLK] getNet]
    if {![dict exists $leaf_added [$leaf getName]] || [dict get $leaf_added [$leaf getName]] < $leaf_limit} {
      break
    }
    set candidates [lsearch -all -inline -not -exact $candidates $sibling]
  }
  dict incr leaf_added [$leaf getName]
  connect [$inst findITerm CLK] $leaf
  connect [$inst findITerm SE] [[$sibling findITerm SE] getNet]
  dict lappend groups [lindex [split [$inst getName] \\] 0] $inst
}
foreach {leaf count} $leaf_added {
  puts "eco: clock leaf $leaf takes $count new registers"
}

# Stitch each unit's new registers into the chain ahead of its nearest register with a scan input, nearest first
foreach {unit members} $groups {
  set anchors {}
  foreach entry $new_registers {
    lassign $entry inst siblings
    if {[lsearch -exact $members $inst] >= 0} {
      foreach name $siblings {
        set sibling [find_inst $name]
        if {[$sibling findITerm SI] ne "NULL" && [[$sibling findITerm SI] getNet] ne "NULL"} {
          lappend anchors $sibling
        }
      }
    }
  }
  set anchor [nearest [lindex $members 0] [lsort -unique $anchors]]
  set order {}
  set from $anchor
  while {[llength $members] > 0} {
    set next [nearest $from $members]
    lappend order $next
    set members [lsearch -all -inline -not -exact $members $next]
    set from $next
  }
  set previous [[$anchor findITerm SI] getNet]
  foreach inst [lreverse $order] {
    connect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect [$anchor findITerm SI] $previous
  puts "eco: [llength $order] registers of $unit stitched ahead of [$anchor getName]"
}

# Stop if any start cell moved
set moved 0
foreach inst $start_cells {
  if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_places [$inst getName]]} {
    incr moved
    puts "eco: [$inst getName] moved"
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# Route the changed nets again from their pins
proc reroute_touched {} {
  set count 0
  set listing [open $::layout_dir/rerouted_nets.txt w]
  foreach name [dict keys $::touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $listing $name
    incr count
  }
  close $listing
  global_route -end_incremental
  set_thread_count $::route_threads
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $::route_seed \
    -droute_end_iter $::route_iterations -output_drc $::report_dir/eco_drc.rpt -verbose 1
  set_thread_count $::thread_count
  set ::touched [dict create]
  return $count
}

set rerouted [reroute_touched]
set violations [detailed_route_num_drvs]
puts "eco: $rerouted nets routed again, $violations violations"

# Save the routed change, with the names of the start cells that are left for the next stage
set names [open $layout_dir/start_cells.txt w]
foreach inst $start_cells {
  puts $names [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $names
save_stage eco_edit cells_added [llength $new_cells] cells_removed [llength $removed] nets_rerouted $rerouted drc $violations

# Time the routed change on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco_edit.spef
read_spef $layout_dir/eco_edit.spef
set figures [timing_figures]
append_figures eco_edit $figures
puts "eco: after routing $figures"
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_edit_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/eco_edit_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_edit_timing.rpt
