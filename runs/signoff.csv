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
