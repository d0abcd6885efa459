# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source_settings scan
open_stage grid

# Find the scan enable net
set enable_net [[[block] findBTerm $scan_enable_port] getNet]

# Replace each plain flop by the scan flop of the same drive, keeping its name and nets
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  set name [$inst getName]
  set unscanned 0
  foreach pattern $unscanned_flops {
    incr unscanned [string match $pattern $name]
  }
  if {$unscanned} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_flops $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# Report the flops that stay plain
set plain {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, [llength $kept] kept plain by name, [llength $plain] plain in all"
foreach entry $plain {
  puts "  plain: $entry"
}

# Check the constraints again on the scan netlist
read_constraints

save_stage scan_swap scan_flops $swapped plain_flops [llength $plain]
