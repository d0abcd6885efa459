# Spare-cell ECO: routing of the new connections in a scratch database

source [file join [file dirname [info script]] setup.tcl]
source_settings route
source_settings spare_route
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/spare_trim.def

# Read the edit list: new nets, and the pins that each existing net gains
set new_nets [dict create]
set gained [dict create]
foreach line [split [string trim [exec cat $layout_dir/spare_edit.txt]] \n] {
  lassign $line kind net pin
  if {$kind eq "new"} {
    dict set new_nets $net 1
  } elseif {$kind eq "add"} {
    dict lappend gained $net $pin
  }
}
set anchors [dict create]
foreach line [split [string trim [exec cat $layout_dir/spare_anchors.txt]] \n] {
  lassign $line kind net layer x y
  dict set anchors $net [list $layer $x $y]
}

# Copy a net's wiring into special wiring of a net, shape by shape, and drop the regular wiring
proc hold_wiring {net owner} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $owner ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc find_pin {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set inst [[block] findInst [string map {/ \\/ [ \\[ ] \\]} $inst_name]]
  return [$inst findITerm $pin]
}

# Give each net that gains pins a branch net, which holds the new pins, the old wiring as its own shapes,
# and a pin on that wiring where the branch must join it
set branches 0
dict for {name pins} $gained {
  if {[dict exists $new_nets $name]} {
    continue
  }
  set net [[block] findNet $name]
  set branch [odb::dbNet_create [block] branch__$name]
  $branch setSigType SIGNAL
  foreach pin $pins {
    set iterm [find_pin $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  lassign [dict get $anchors $name] layer_name x y
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $branch anchor__$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  hold_wiring $net $branch
  $net setSpecial
  incr branches
}

# Free the neighbours that are routed again, after checking that their wiring lies on the layers that may
# change
lassign [split $spare_route_layers -] bottom_layer top_layer
set top_number [string range $top_layer 1 end]
set released [open $layout_dir/spare_released.txt w]
foreach name $spare_route_release {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "spare-route: no routed net $name to route again"
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[string range [$layer getName] 1 end] > $top_number} {
      error "spare-route: $name has wiring on [$layer getName], above the layers that may change"
    }
  }
  odb::dbWire_destroy [$net getWire]
  dict set new_nets [$net getName] 1
  puts $released [$net getName]
}
close $released

# Hold every other routed signal net
set held 0
set shapes 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $new_nets [$net getName]] || [string match branch__* [$net getName]]} {
    continue
  }
  set count [hold_wiring $net $net]
  if {$count > 0} {
    $net setSpecial
    incr held
    incr shapes $count
  }
}
puts "spare-route: $held nets held with $shapes shapes, [dict size $new_nets] new or freed nets and $branches branches to route"

# Route the new nets and branches on the layers that the plan lets change
set_routing_layers -signal $spare_route_layers
set_global_routing_layer_adjustment $spare_route_layers $route_adjustment
global_route -verbose
set_thread_count $route_threads
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -droute_end_iter $route_iterations -output_drc $layout_dir/report/spare_route_drc.rpt -verbose 1
puts "spare-route: [detailed_route_num_drvs] violations left in the scratch database"
write_def $layout_dir/spare_route.def
puts "stage spare_route saved after [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]] s"
