# 1.2 GHz grade settings

# Fillers of both flavours
# This file is sourced after each settings file, so a value here wins. The grade's netlist holds SLVT
# cells, whose rows need SLVT fillers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The routed repair aims 2 ps further for hold than the 1.0 GHz block's, since the first routed run of the
# grade read 10.8 ps at FF in sign-off against the router's 12.1, on a scan path into the squarer, and the
# chip keeps 10 ps
set eco_hold_margin 14
