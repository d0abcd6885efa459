# Functional ECO: routed repair and final database

source [file join [file dirname [info script]] setup.tcl]
source_settings clock
source_settings repair
source_settings route
source_settings scan
source_settings final
set ::clock_tree_built 1
open_stage eco_edit
source $flow_dir/scenes.tcl
set report_dir $layout_dir/report
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_EDITS)
read_spef $layout_dir/eco_edit.spef

# Take the start cells that the edit left
set start_cells {}
set start_places [dict create]
foreach line [split [string trim [exec cat $layout_dir/start_cells.txt]] \n] {
  set name [lindex $line 0]
  dict set start_places $name [lrange $line 1 end]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name is missing"
  }
  lappend start_cells $inst
}

# Repair what misses on the extracted wires, with the start cells untouched and locked
set before [timing_figures]
puts "eco: before repair $before"
set setup_misses [expr {[worst_slack -max -scene ss] < $eco_setup_margin}]
set hold_misses [expr {[worst_slack -min -scene ff] < $eco_hold_margin || [worst_slack -min -scene ss] < $eco_hold_margin}]
set limit_misses [expr {[dict get $before slew_violations] + [dict get $before cap_violations] > 0}]
set repaired 0
set rerouted 0
set violations 0
if {$setup_misses || $hold_misses || $limit_misses} {
  set_dont_use $repair_dont_use
  set_dont_use $slvt_cells
  set start_sta_cells [lmap inst $start_cells {sta::db_inst_to_sta $inst}]
  set_dont_touch $start_sta_cells
  set names_before [dict create]
  foreach inst [[block] getInsts] {
    dict set names_before [$inst getName] 1
  }
  global_route -start_incremental
  if {$limit_misses} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_misses} {
    set hold_options [list -hold_margin $eco_hold_margin]
    if {[info exists ::env(FLOW_HOOKS)]} {
      source $::env(FLOW_HOOKS)/eco.tcl
    }
    repair_timing -hold {*}$hold_options
  }
  unset_dont_touch $start_sta_cells

  # Route again every net of the cells that repair added
  set touched [dict create]
  foreach inst [[block] getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      incr repaired
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set locked {}
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  set listing [open $layout_dir/rerouted_nets.txt a]
  foreach name [dict keys $touched] {
    if {[[block] findNet $name] ne "NULL"} {
      puts $listing $name
    }
  }
  close $listing
  global_route -end_incremental
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -droute_end_iter $route_iterations -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set_thread_count $thread_count
}
puts "eco: $repaired repair cells added, $rerouted nets routed again, $violations violations"

# Stop if repair moved any start cell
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

# Fill every row again and join the supplies
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $layout_dir/final

# Write the netlists, with and without the physical cells and supplies
write_verilog -remove_cells $physical_cells $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_physical.v

# Follow a chain from a net to the scan inputs that it reaches through buffers and inverters, which repair
# put on some chains and some of which the functional logic shares
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Trace each chain from its scan input to its scan output, and count its flops
set frozen_chains [split [string trim [exec cat $::env(ECO_START)/chains.txt]] \n]
set chain_report [open $layout_dir/chains.txt w]
puts $chain_report [lindex $frozen_chains 0]
set chained 0
foreach line [lrange $frozen_chains 1 end] {
  lassign $line index clock
  set net [[[block] findBTerm "$scan_in_bus\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set scan_out [[block] findBTerm "$scan_out_bus\[$index\]"]
  if {[llength $next] != 0 || [llength $flops] == 0} {
    error "eco: chain $index branches or is empty after [llength $flops] flops"
  }
  puts $chain_report [format "%-5d %-8s %6d  %-40s %-40s" $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chained [llength $flops]
}
close $chain_report
puts [exec cat $layout_dir/chains.txt]
set scan_flops_count 0
foreach inst [[block] getInsts] {
  incr scan_flops_count [string match SDF* [[$inst getMaster] getName]]
}
if {$chained != $scan_flops_count} {
  error "eco: the chains hold $chained of $scan_flops_count scan flops"
}

set edit [dict create {*}[split [string trim [exec cat $layout_dir/eco_edit.figures]]]]
save_stage final cells_added [expr {[dict get $edit cells_added] + $repaired}] cells_removed [dict get $edit cells_removed] \
  nets_rerouted [expr {[dict get $edit nets_rerouted] + $rerouted}] drc $violations

# Time the final database on its extracted wires, and the new registers' worst paths
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set figures [timing_figures]
append_figures final $figures
puts "eco: final $figures"
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt
set new_register_cells {}
foreach register $eco_registers {
  lappend new_register_cells [sta::db_inst_to_sta [[block] findInst [string map {/ \\/ [ \\[ ] \\]} [lindex $register 0]]]]
}
report_checks -path_delay max -scene ss -to $new_register_cells -digits 1 > $report_dir/eco_new_registers.rpt
report_checks -path_delay max -scene ss -from $new_register_cells -digits 1 >> $report_dir/eco_new_registers.rpt
report_checks -path_delay min -scene ff -to $new_register_cells -digits 1 >> $report_dir/eco_new_registers.rpt
report_checks -path_delay min -scene ff -from $new_register_cells -digits 1 >> $report_dir/eco_new_registers.rpt
