# hurley_ssbi common constraints

# The grade's setting, read first, gives the core_clk period in ps
if {![info exists core_clk_period]} {
  error "constraints: no grade setting read ahead of the common constraints"
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros twice as much, since they have a typical view alone
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# Asynchronous reset
# Bound core_rst_n to one core_clk period, since it is asynchronous and its release is left to the two reset synchronizers
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop its hold check, since no clock launches it
set_false_path -hold -from [get_ports core_rst_n]

# Register access crossings
# The AHB-Lite front end raises a request and holds its fields, and the core half answers with an acknowledge and holds the read data. Each side takes the other's signal through a two-stage synchronizer.

# From fab_clk to core_clk
# Bound the request into its synchronizer to one core_clk period
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells {u_ahb_slave/request$*}] -to [get_cells {u_cdc_handshake/u_request_sync/stage*}]
# Drop the request's hold check, since it is asynchronous to core_clk
set_false_path -hold -from [get_cells {u_ahb_slave/request$*}] -to [get_cells {u_cdc_handshake/u_request_sync/stage*}]

# Bound the held request fields to one core_clk period, which keeps them ahead of the synchronized request that takes them two cycles later
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells {u_ahb_slave/request_*}] -to [get_cells {u_cdc_handshake/access_*}]
# Drop the fields' hold check, since they stay still while the request is high
set_false_path -hold -from [get_cells {u_ahb_slave/request_*}] -to [get_cells {u_cdc_handshake/access_*}]

# Bound the front end's core-in-reset mark into its synchronizer to one core_clk period
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells {u_reset_control/u_mark_sync/stage*}] -to [get_cells {u_cdc_handshake/u_mark_sync/stage*}]
# Drop the mark's hold check, since it is asynchronous to core_clk
set_false_path -hold -from [get_cells {u_reset_control/u_mark_sync/stage*}] -to [get_cells {u_cdc_handshake/u_mark_sync/stage*}]

# From core_clk to fab_clk

# Bound the acknowledge into its synchronizer to one fab_clk period
set_max_delay 2500 -ignore_clock_latency -from [get_cells {u_cdc_handshake/acknowledge$*}] -to [get_cells {u_ahb_slave/u_acknowledge_sync/stage*}]
# Drop the acknowledge's hold check, since it is asynchronous to fab_clk
set_false_path -hold -from [get_cells {u_cdc_handshake/acknowledge$*}] -to [get_cells {u_ahb_slave/u_acknowledge_sync/stage*}]

# Bound the held read data to one fab_clk period, which keeps it ahead of the synchronized acknowledge that takes it two cycles later
set_max_delay 2500 -ignore_clock_latency -from [get_cells {u_cdc_handshake/acknowledge_read_data*}] -to [get_cells {u_ahb_slave/ahb_hrdata*}]
# Drop the read data's hold check, since it stays still while the acknowledge is high
set_false_path -hold -from [get_cells {u_cdc_handshake/acknowledge_read_data*}] -to [get_cells {u_ahb_slave/ahb_hrdata*}]
