# Hand-off views of one corner

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set corner $::env(VIEW_CORNER)
source $flow_dir/settings/design.tcl
source $flow_dir/settings/corners.tcl
set_thread_count $thread_count

# Read this corner's libraries alone, so that no other corner's delays leak into the view
set corner_libs [dict create SS $slow_libs TT [concat $typical_libs $macro_libs] FF [concat $fast_libs $macro_libs]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# Read the constraints without the port drivers, which the integrating level gives
set ::clock_tree_built 1
read_sdc $handoff_dir/sdc/hurley_ssbi.func.sdc
source $rc_script

# Extract the wires; the kit has one set of rules, so every corner's file holds the same figures
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $handoff_dir/spef $handoff_dir/lib
write_spef $handoff_dir/spef/hurley_ssbi_$corner.spef
read_spef $handoff_dir/spef/hurley_ssbi_$corner.spef
puts "views: $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Write the timing view
write_timing_model -library_name hurley_ssbi_$corner -cell_name hurley_ssbi $handoff_dir/lib/hurley_ssbi_$corner.lib
puts "views: wrote $handoff_dir/lib/hurley_ssbi_$corner.lib"

# Write the abstract and the pin places once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/hurley_ssbi.lef
  set pins_file [open $handoff_dir/hurley_ssbi.pins w]
  puts $pins_file [format "%-20s %-6s %10s %10s %s" pin edge x_um y_um layer]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die_top [[$block getDieArea] yMax]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set edge [expr {$y > $die_top / 2.0 / $units ? "north" : "south"}]
        puts $pins_file [format "%-20s %-6s %10.3f %10.3f %s" [$bterm getName] $edge $x $y [[$box getTechLayer] getName]]
      }
    }
  }
  close $pins_file
  puts "views: wrote the abstract and the pin places"
}
