# hurley_ssbi scan shift mode

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]
# Open the clock gates and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Hold the engine reset off while the chains shift, since test_mode passes it straight to the outputs' gating
set_case_analysis 1 [get_ports core_rst_n]

# Drivers, loads, derates, reset and crossings
source [file join [file dirname [info script]] hurley_ssbi.common.sdc]
source /opt/signoff/sdc.tcl

# Samples, decisions and core scan chains
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {sample_valid sample_data[*] sample_start decision_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sample_ready decision_valid decision_data[*] decision_start scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AHB-Lite, its reset and the fab scan chain
set fab_edge [at_mean_arrival fab_clk]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] fab_rst_n scan_in[7]}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$fab_edge -max 5000 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max 5000 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# Scan and test enables, which reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 5000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$fab_edge -max 5000 -add_delay $test_inputs
set_input_delay {*}$fab_edge -min 0 -add_delay $test_inputs
