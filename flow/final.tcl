# Final database

source [file join [file dirname [info script]] setup.tcl]
source_settings final
set ::clock_tree_built 1
open_stage eco

# Give the bare row edges back to the fillers, where the floorplan kept them from every other cell by hard
# placement blockages: left empty, they would bare the next row's gate ends instead
if {[info exists edge_fill_rows] && $edge_fill_rows} {
  set freed 0
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      incr freed
    }
  }
  puts "edges: $freed hard placement blockages on the bare row edges removed for the fillers"
}

# Fill every row, keeping the taps
filler_placement $fill_cells
check_placement -verbose

# Join the supply pins of the new cells
global_connect
check_supply_pins $layout_dir/final

# Write the netlists, with and without the physical cells and supplies
write_verilog -remove_cells $physical_cells $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_physical.v

# Count what the final database holds
set fill 0
set taps 0
foreach inst [[block] getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_SPACER { incr fill }
    CORE_WELLTAP { incr taps }
  }
}
save_stage final fill_cells $fill tap_cells $taps
