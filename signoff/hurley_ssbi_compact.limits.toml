# hurley-ssbi engine, compact derivative: limits of the specification
# The function of the 1.0 GHz block with the clipped-symbol counter, at 1.0 GHz, in a 1:5 strip 16% smaller
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeram7_64x28 = 0.6 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode. fab_rst_n is the fabric's HRESETn, released synchronously to fab_clk.
[[timing.port]]
name = ["sample_*", "decision_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency at two iterations, from the testbench's workload
[[goal]]
figure = "bench_symbol_interval_cycles"
max = 832

[[goal]]
figure = "bench_symbol_latency_cycles"
max = 1400

# Outline of the compact derivative: at most 7,500 um2 in a 1:5 strip (about 38.7 x 193.6 um), 16% below the
# 1.0 GHz block's 8,916 um2, so that the floorplan starts at about 65% utilization
[[goal]]
figure = "die_area_um2"
max = 7500
