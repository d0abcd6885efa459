# Compact derivative settings
# This file is sourced after each settings file, so a value here wins. Each value is the derivative's own,
# and the implementation guide, section The compact derivative, derives it.

# Outline: 716 sites of 0.054 um give a die of 38.664 x 193.32 um (7,474.5 um2) and a core of 37.584 x
# 191.16 um, 708 rows. The row count must be even, so that the top row is flipped as in the block: with 709
# rows the top row stood unflipped, and a half-site filler beside an AO32x1 there broke GATE.S.1 at the
# core's top edge. The patched netlist's 4,660 um2 of cells and macros fills 64.9% of that core.
set frozen_die_width 38.664

# Spare cells: 21 groups, each at a place given as fractions of the core's width and height, so that no standard
# cell lies more than 20 um, across plus along the strip, from a group's centre. Two columns, at a quarter and
# three quarters of the width, run through the south and datapath bands at rows 19.1 um apart; in the banks
# band the macros push those groups into the centre channel; one pair stands in the gap between the banks
# and the tables, one group in the channel between the tables, and one pair in the north band. Each group: a
# tie cell, two scan flops (register bits), terms (AND, OR, NAND, NOR, AO21, OAI21), an AO22 for a select and
# its inverse, an XOR for a counter bit, two inverters and a buffer.
set spare_prefix spare
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AO21x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set spare_group_width 3.8
set spare_places {
  0.25 0.05  0.75 0.05  0.25 0.15  0.75 0.15  0.25 0.25  0.75 0.25  0.25 0.35  0.75 0.35  0.25 0.45  0.75 0.45
  0.25 0.55  0.75 0.55  0.25 0.65  0.75 0.65  0.25 0.75  0.75 0.75
  0.25 0.83  0.75 0.83
  0.50 0.90
  0.25 0.96  0.75 0.96
}

# Bands: the banks band keeps the height of its macro columns, and the rest of the core is shared by the cells
# of the other bands alone, so that the canceller's tables keep their footprint and every other band ends
# at the same cell density
set band_share cells

# Targets of the floorplan check: the floorplan's utilization, and the cell density of each band after
# placement, which the floorplan starts at about 67% and which scan flops, taps, spares and placement's repair
# raise by about five points
set utilization 0.65
set check_utilization 0.65
set check_band_density 0.75
# Farthest distance, across plus along the strip, of any standard cell from the centre of a spare group
set spare_reach 20.0

# Rows left to each macro to bring its pins onto the M4 tracks: the tracks repeat every eight rows, but a
# column needs half of that on average, and the block's eight left the banks band 4 um of empty rows
set macro_align_rows 4

# The north band holds the register interface and the buffers of 108 pins, which filled 23 rows to 80% after
# routing in the first layout, so it gets 31 rows
set band_fixed_heights {north 8.37}

# Fanout bound of placement's repair: neither Liberty nor the constraints limit fanout, and the scan enable's
# tree must keep every net to 64 loads, which the denser placement broke by one
set place_max_fanout 64

# The routed repair aims 2 ps further for hold than the block's, since the first routed layout read 10.8 ps
# at FF in sign-off against the router's 12.2, on sample_data into the ingress registers behind their clock
# gate, and the chip keeps 10 ps
set eco_hold_margin 14

# Bare row edges kept for taps and fillers: the third layout's own window check found GATE.S.1 above a table
# macro's keep-out, where a half-site filler stood between a BUFx2 and an INVx3 whose gates reach 0.5 nm
# further at that row's bare lower side, and the deck read an 88 nm gate gap there. Each row side that no
# other row abuts gets a hard placement blockage one row high, so that only taps and fillers, whose gates all
# end alike, stand on it; floorplan-check 'edge-rows' holds it.
set edge_fill_rows 1
