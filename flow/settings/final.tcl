# Final database settings

# Filler cells for every gap in the rows; no decap, which can come too close to the routed wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Physical cells that the logic netlist leaves out
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
