# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
source_settings scan
open_stage global_place

# Sort the scan flops by the clock that reaches their clock pin
set domain_flops {}
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  if {[info exists spare_prefix] && [string match ${spare_prefix}_* [get_full_name $cell]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "stitch: [get_full_name $cell] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name $clocks]
  if {![dict exists $chains $clock]} {
    error "stitch: no chains are given for clock $clock of [get_full_name $cell]"
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  dict lappend domain_flops $clock [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order each domain's flops into chains that run down one half of a column and back up the other
set chain_order {}
foreach {clock indices} $chains {
  set flops [lsort -real -index 1 [dict get $domain_flops $clock]]
  set count [llength $indices]
  set total [llength $flops]
  for {set column 0} {$column < $count} {incr column} {
    set group [lrange $flops [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
    set half [expr {[llength $group] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $group 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $group $half end]]
    set order {}
    foreach flop [concat $down $up] {
      lappend order [lindex $flop 0]
    }

    # End the chain on the last flop that is not a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [captures_crossing [lindex $order $last] $clock]} {
      incr last -1
    }
    if {$last < 0} {
      error "stitch: every flop of chain [lindex $indices $column] is a synchronizer's first stage"
    }
    if {$last < [llength $order] - 1} {
      puts "stitch: chain [lindex $indices $column] ends on [[lindex $order $last] getName], past [expr {[llength $order] - 1 - $last}] synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chain_order [lindex $indices $column] [list $clock $order]
  }
}

# Remove the tie behind a scan output and any cell left driving nothing
proc remove_dead_drivers {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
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
      odb::dbNet_destroy $net
      continue
    }

    # Keep a driver whose other outputs are still read
    set inst [$driver getInst]
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set pending [concat $pending $inputs]
  }
}

# Return the net on a flop's output, making one if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [block] [[block] makeNewNetName]]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch each chain from its scan input to its scan output
set chain_report [open $layout_dir/chains.txt w]
puts $chain_report [format "%-5s %-8s %6s  %-40s %-40s" chain clock flops first last]
foreach index [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $index] clock order
  set scan_in [[block] findBTerm "$scan_in_bus\[$index\]"]
  set scan_out [[block] findBTerm "$scan_out_bus\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tie_net
  $scan_out connect $previous
  set first [lindex $order 0]
  set last [lindex $order end]
  puts $chain_report [format "%-5d %-8s %6d  %-40s %-40s" $index $clock [llength $order] [$first getName] [$last getName]]
}
close $chain_report
puts [exec cat $layout_dir/chains.txt]

# Check that no scan input is left open
set open_inputs 0
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "stitch: $open_inputs scan inputs are left open"
}
read_constraints

save_stage scan_stitch chains [dict size $chain_order]
