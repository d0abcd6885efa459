# Spare-cell ECO: shared procedures
# Names as the database holds them, and as netlists print them
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
}

# Follow a net back through buffers and inverters to the cell that drives it, counting inversions
proc trace_source {net} {
  set inversions 0
  while 1 {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}

# Each scan flop's clock net, scan enable net, and the register or port behind its scan input
proc scan_connections {} {
  set lines {}
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set line [list [$inst getName]]
    foreach pin {CLK SE} {
      set net [[$inst findITerm $pin] getNet]
      lappend line $pin [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      lappend line SI open
    } else {
      lassign [trace_source $net] source inversions
      lappend line SI [expr {$source eq "NULL" ? "port" : [$source getName]}] $inversions
    }
    lappend lines $line
  }
  return [lsort $lines]
}
