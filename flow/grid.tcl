# Power grid

source [file join [file dirname [info script]] setup.tcl]
source_settings grid
open_stage floorplan

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Define the core grid, fed at the M9 pins
set pin_layer [lindex $pin_layer_straps 0]
define_pdn_grid -name core -voltage_domains Core -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Spread the M9 pin straps evenly, so that abutting strips continue the chip's grid
lassign $pin_layer_straps layer width spacing
set die_width [microns [[[block] getDieArea] dx]]
set core_left [microns [[[block] getCoreArea] xMin]]
set pitch [expr {$die_width / $pin_strap_pairs}]
set offset [expr {$pitch / 2 - $width - $spacing / 2 - $core_left}]
add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset

# Connect the layers
set layers {M1 M2 M5 M6 M7 M8 M9}
for {set index 0} {$index < [llength $layers] - 1} {incr index} {
  set pair [lrange $layers $index [expr {$index + 1}]]
  if {[dict exists $cut_pitches $pair]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $cut_pitches $pair]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# Connect the macros from the straps above them
set macro_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains Core
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach pair $macro_connect {
  if {[dict exists $cut_pitches $pair]} {
    add_pdn_connect -grid macros -layers $pair -cut_pitch [dict get $cut_pitches $pair]
  } else {
    add_pdn_connect -grid macros -layers $pair
  }
}

pdngen

# Check the supply pins and nets
check_supply_pins $layout_dir/grid

save_stage grid
