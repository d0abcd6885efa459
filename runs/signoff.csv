name,figure,value
hurley_ssbi,bench_symbol_interval_cycles,829
hurley_ssbi,bench_symbol_latency_cycles,1064
hurley_ssbi,cell_area_um2,3976.11
hurley_ssbi,core_area_um2,8599.11
hurley_ssbi,die_area_um2,8916.02
hurley_ssbi,excepted_endpoints,298
hurley_ssbi,exceptions,17
hurley_ssbi,hold_slack_ns,0.012089
hurley_ssbi,max_delays_ns,3.5
hurley_ssbi,period_ns,1
hurley_ssbi,power_mw,41.2259
hurley_ssbi,setup_slack_ns,0.081018
hurley_ssbi,synth_cells,23567
hurley_ssbi,timed_endpoints,18687
hurley_ssbi,wire_length_um,143821
hurley_ssbi_1g2,bench_symbol_interval_cycles,829
hurley_ssbi_1g2,bench_symbol_latency_cycles,1064
hurley_ssbi_1g2,cell_area_um2,4039.11
hurley_ssbi_1g2,core_area_um2,8599.11
hurley_ssbi_1g2,die_area_um2,8916.02
hurley_ssbi_1g2,excepted_endpoints,298
hurley_ssbi_1g2,exceptions,17
hurley_ssbi_1g2,hold_slack_ns,0.012448
hurley_ssbi_1g2,max_delays_ns,3.333
hurley_ssbi_1g2,period_ns,0.833
hurley_ssbi_1g2,power_mw,49.5814
hurley_ssbi_1g2,setup_slack_ns,0.027542
hurley_ssbi_1g2,synth_cells,23263
hurley_ssbi_1g2,timed_endpoints,18687
hurley_ssbi_1g2,wire_length_um,145007
hurley_ssbi_1g2_clip,bench_symbol_interval_cycles,829
hurley_ssbi_1g2_clip,bench_symbol_latency_cycles,1064
hurley_ssbi_1g2_clip,cell_area_um2,4067.44
hurley_ssbi_1g2_clip,core_area_um2,8599.11
hurley_ssbi_1g2_clip,die_area_um2,8916.02
hurley_ssbi_1g2_clip,excepted_endpoints,298
hurley_ssbi_1g2_clip,exceptions,17
hurley_ssbi_1g2_clip,hold_slack_ns,0.01235
hurley_ssbi_1g2_clip,max_delays_ns,3.333
hurley_ssbi_1g2_clip,period_ns,0.833
hurley_ssbi_1g2_clip,power_mw,49.6329
hurley_ssbi_1g2_clip,setup_slack_ns,0.007459
hurley_ssbi_1g2_clip,synth_cells,23213
hurley_ssbi_1g2_clip,timed_endpoints,18763
hurley_ssbi_1g2_clip,wire_length_um,155982
hurley_ssbi_clip,bench_symbol_interval_cycles,829
hurley_ssbi_clip,bench_symbol_latency_cycles,1064
hurley_ssbi_clip,cell_area_um2,4007.23
hurley_ssbi_clip,core_area_um2,8599.11
hurley_ssbi_clip,die_area_um2,8916.02
hurley_ssbi_clip,excepted_endpoints,298
hurley_ssbi_clip,exceptions,17
hurley_ssbi_clip,hold_slack_ns,0.012105
hurley_ssbi_clip,max_delays_ns,3.5
hurley_ssbi_clip,period_ns,1
hurley_ssbi_clip,power_mw,41.2761
hurley_ssbi_clip,setup_slack_ns,0.074216
hurley_ssbi_clip,synth_cells,23692
hurley_ssbi_clip,timed_endpoints,18763
hurley_ssbi_clip,wire_length_um,155746
hurley_ssbi_compact,bench_symbol_interval_cycles,829
hurley_ssbi_compact,bench_symbol_latency_cycles,1064
hurley_ssbi_compact,cell_area_um2,4019.4
hurley_ssbi_compact,core_area_um2,7184.56
hurley_ssbi_compact,die_area_um2,7474.52
hurley_ssbi_compact,excepted_endpoints,298
hurley_ssbi_compact,exceptions,17
hurley_ssbi_compact,hold_slack_ns,0.013354
hurley_ssbi_compact,max_delays_ns,3.5
hurley_ssbi_compact,period_ns,1
hurley_ssbi_compact,power_mw,41.2062
hurley_ssbi_compact,setup_slack_ns,0.07598
hurley_ssbi_compact,synth_cells,23692
hurley_ssbi_compact,timed_endpoints,18763
hurley_ssbi_compact,wire_length_um,133360
hurley_ssbi_compact_sat,bench_symbol_interval_cycles,829
hurley_ssbi_compact_sat,bench_symbol_latency_cycles,1064
hurley_ssbi_compact_sat,cell_area_um2,4019.4
hurley_ssbi_compact_sat,core_area_um2,7184.56
hurley_ssbi_compact_sat,die_area_um2,7474.52
hurley_ssbi_compact_sat,excepted_endpoints,298
hurley_ssbi_compact_sat,exceptions,17
hurley_ssbi_compact_sat,hold_slack_ns,0.013354
hurley_ssbi_compact_sat,max_delays_ns,3.5
hurley_ssbi_compact_sat,period_ns,1
hurley_ssbi_compact_sat,power_mw,41.2065
hurley_ssbi_compact_sat,setup_slack_ns,0.07598
hurley_ssbi_compact_sat,synth_cells,23633
hurley_ssbi_compact_sat,timed_endpoints,18763
hurley_ssbi_compact_sat,wire_length_um,133515
