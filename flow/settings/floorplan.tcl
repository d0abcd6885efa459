# Floorplan settings

# Outline
set utilization 0.54
set aspect_ratio 5
set core_margin_x 0.54
set core_margin_y 1.08

# Die width frozen at RTL freeze (commit f9ea996), a whole number of sites plus both margins: 762 sites of
# 0.054 um and two margins of 0.54 um. The netlist of that commit at 54% utilization in a 1:5 strip gave
# this outline; an empty value follows the netlist again
set frozen_die_width 42.228

# Bands from south to north, each with the instance prefixes of its units
set band_density 0.55
set bands {
  south     {u_sample_ingress u_ingress_gate u_decision_egress u_egress_gate u_egress_hold}
  datapath  {u_transform_datapath u_transform_gate u_squarer u_squarer_gate}
  banks     {u_working_memory u_bank_addressing u_pass_scheduler}
  canceller {u_canceller u_canceller_gate u_canceller_hold}
  north     {u_ahb_slave u_cdc_handshake u_register_bank u_reset_control u_port_reset_sync}
}

# Macros by instance pattern: band, edge, place in the column from the south
set macro_places {
  *u_bank0*     banks     west 0
  *u_bank1*     banks     west 1
  *u_bank2*     banks     east 0
  *u_bank3*     banks     east 1
  *u_spectrum0* canceller west 0
  *u_spectrum1* canceller west 1
  *u_equalizer* canceller east 0
  *u_channel*   canceller east 1
}

# Keep-outs around the macros
set macro_halo_x 1.08
set macro_halo_y 0.54

# Hold buffers at the macro inputs
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
set hold_strip_density 0.6

# Pins
set pin_layer M5
set pin_depth 0.216
set pin_order_file $flow_dir/pin_order.txt

# Taps
set tap_distance 25
