# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source_settings place
source_settings clock
source_settings scan
open_stage detail_place
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the switching ports that buffer_ports leaves out, such as those that case analysis holds
set clock_ports [lmap clock_object [all_clocks] {get_name $clock_object}]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  set port_name [$bterm getName]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[$bterm getSigType] in {POWER GROUND} || $port_name in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])}]
  } else {
    set driver [[[$net getFirstOutput] getInst] getMaster]
    set buffered [expr {[string match BUF* [$driver getName]] || [string match TIE* [$driver getName]]}]
  }
  if {!$buffered} {
    set name [string map {[ _ ] {}} $port_name]
    insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects [get_ports $port_name]]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    puts "clock tree: $port_name buffered"
  }
}
detailed_placement

# Take the macro clock pins off their nets, so that the tree builder does not give the macros a tree of their own
set macro_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_pins] macro clock pins set aside"

# Build the trees
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options

# List the nets of a clock network from its root, each with whether it reaches registers
proc tree_nets {root through_gates} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {[string match BUF* $cell] || ($through_gates && [string match ICG* $cell])} {
        set output [[[$iterm getInst] findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isSequential] && ![string match ICG* $cell]} {
        set reaches_register 1
      }
    }
    lappend nets [list $net $reaches_register]
  }
  return $nets
}

# Hang each macro on the branch above the nearest leaf of the tree that its net now heads, through a
# buffer of its own, since its clock pins load a leaf buffer as much as fifty flops do
set macro_nets {}
foreach pair $macro_pins {
  lassign $pair iterm net
  dict lappend macro_nets "[[$iterm getInst] getName] [$net getName]" $iterm
}
set macro_report {}
dict for {key iterms} $macro_nets {
  lassign $key macro net_name
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach pair [tree_nets [[block] findNet $net_name] 0] {
    lassign $pair leaf reaches_register
    if {!$reaches_register} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $branch
    lappend load_pins [get_pins "[get_full_name [sta::db_inst_to_sta [$iterm getInst]]]/[[$iterm getMTerm] getName]"]
  }
  set name [string map {/ _ \\ {}} $macro]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins -location [list [microns $pin_x] [microns $pin_y]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  lappend macro_report "$macro: [llength $iterms] clock pins from [$branch getName] through a buffer of their own"
}
puts [join $macro_report \n]

# Give every clock a tree, also one whose port drives its few registers straight
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set root [[block] findNet $clock]
  set direct 0
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell $small_clock_buffer -net $clock -buffer_name ${clock}_tree_buffer -net_name ${clock}_tree
    puts "clock tree: $clock drove $direct registers straight, now through a buffer"
  }
}

# Rule the trunk nets, those that reach no register
create_ndr -name $trunk_rule -spacing $trunk_spacing
set trunk_nets 0
foreach clock_object [all_clocks] {
  foreach pair [tree_nets [[block] findNet [get_name $clock_object]] 1] {
    lassign $pair net reaches_register
    if {!$reaches_register} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunk_nets
    }
  }
}
puts "clock tree: $trunk_nets trunk nets on rule $trunk_rule"
detailed_placement
check_placement -verbose

# Check that scan_en reaches its flops through a buffer tree
set enable_pins 0
set widest 0
set queue [list [[block] findNet $scan_enable_port]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set widest [expr {max($widest, $fanout)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "clock tree: $scan_enable_port reaches $enable_pins scan enables, at most $widest loads on a net"
if {$widest > $scan_enable_fanout} {
  error "clock tree: a net of $scan_enable_port drives $widest loads"
}

# Time the ports against the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Report the tree
set report_dir $layout_dir/report
file mkdir $report_dir
report_cts -out_file $report_dir/clock_tree.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_clock_skew -hold >> $report_dir/clock_skew.rpt
set figures {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock_object -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend macros [get_property $pin arrival_max_rise]
    } else {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  set flops [lsort -real $flops]
  lappend figures latency_${clock}_ps "[format %.1f [lindex $flops 0]]-[format %.1f [lindex $flops end]]"
  lappend figures skew_${clock}_ps [format %.1f [expr {[lindex $flops end] - [lindex $flops 0]}]]
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    lappend figures macro_latency_${clock}_ps "[format %.1f [lindex $macros 0]]-[format %.1f [lindex $macros end]]"
  }
}
set buffers 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *_tree_buffer [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
    incr buffers
  }
}
lappend figures clock_buffers $buffers setup_ss_ps [format %.1f [worst_slack -max]] tns_ss_ps [format %.1f [total_negative_slack -max]]
save_stage clock_tree {*}$figures
