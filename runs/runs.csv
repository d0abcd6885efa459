run,stage reached,wns_core_clk_ps,tns_core_clk_ps,wns_fab_clk_ps,tns_fab_clk_ps,worst_hold_ps,overflow,drc,cell_area_um2
placement_first,detail_place,56.3,0.0,1053.3,0.0,-10.9,0,-,3745.9
placement_band_fences (guides only),global_place,70.6,0.0,-,-,-,-,-,-
placement_band_fences (south and north fenced),global_place,20.3,0.0,-,-,-,-,-,-
placement_stitch_loop,scan_stitch,-,-,-,-,-,-,-,-
placement_band_fences (second netlist guides only),detail_place,16.7,0.0,1100.9,0.0,-11.1,0,-,3755.4
placement_band_fences (second netlist fenced),detail_place,53.2,0.0,1096.2,0.0,-10.1,0,-,3761.8
