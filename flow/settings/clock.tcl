# Clock tree settings

# Tree cells, LVT like the registers, so that the tree and the data paths drift alike over corners
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Estimate clock wires as M5, where the trunk runs, since the platform's figure of 51 ohm/um is M2's
set clock_wire_layer M5

# Skew bound in ps, under the 30 ps that port registers may stand off the mean arrival
set clock_max_skew 25

# Trunk nets, those above the leaf buffers, get double spacing at the least width, since the
# width tables of M2 to M7 leave a wider clock wire without its rule (the router tapers it)
set trunk_rule clock_trunk
set trunk_spacing *2

# Macro clock pins, hung on the register tree after it is built, each macro through a buffer of its own
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L

# A clock whose port drives its registers straight gets a buffer of this cell
set small_clock_buffer BUFx4_ASAP7_75t_L

# Ports get a buffer each, as sign-off asks
set port_buffer BUFx2_ASAP7_75t_L

# scan_en must reach its flops through buffers, none driving more than this
set scan_enable_fanout 64
