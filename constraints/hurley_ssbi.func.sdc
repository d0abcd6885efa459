# hurley_ssbi functional mode

# core_clk, at the period of the grade setting read ahead of this file
if {![info exists core_clk_period]} {
  error "constraints: no grade setting read ahead of the functional constraints"
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that the reset synchronizers and the clock gates work as in use
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads, derates, reset and crossings
source [file join [file dirname [info script]] hurley_ssbi.common.sdc]
source /opt/signoff/sdc.tcl

# Samples and decisions
set core_edge [at_mean_arrival core_clk]
set stream_inputs [get_ports {sample_valid sample_data[*] sample_start decision_ready}]
set stream_outputs [get_ports {sample_ready decision_valid decision_data[*] decision_start}]
set_input_delay {*}$core_edge -max 450 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 450 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AHB-Lite and its reset
set fab_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] fab_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max 1100 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1100 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# Scan chains 0 to 6 on core_clk, with half the period outside
set core_half_period [expr {$core_clk_period / 2.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_half_period $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_half_period $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Scan chain 7 on fab_clk
set_input_delay {*}$fab_edge -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]

# Scan and test enables, which reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $core_half_period $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$fab_edge -max 1250 -add_delay $test_inputs
set_input_delay {*}$fab_edge -min 0 -add_delay $test_inputs
