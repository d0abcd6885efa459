run,stage reached,wns_core_clk_ps,tns_core_clk_ps,wns_fab_clk_ps,tns_fab_clk_ps,worst_hold_ps,overflow,drc,cell_area_um2
placement_first,detail_place,56.3,0.0,1053.3,0.0,-10.9,0,-,3745.9
placement_band_fences (guides only),global_place,70.6,0.0,-,-,-,-,-,-
placement_band_fences (south and north fenced),global_place,20.3,0.0,-,-,-,-,-,-
placement_stitch_loop,scan_stitch,-,-,-,-,-,-,-,-
placement_band_fences (second netlist guides only),detail_place,16.7,0.0,1100.9,0.0,-11.1,0,-,3755.4
placement_band_fences (second netlist fenced),detail_place,53.2,0.0,1096.2,0.0,-10.1,0,-,3761.8
route_first (clock tree),clock_tree,-9.6,-9.6,-,-,-33.9,-,-,3756.1
route_first (timing repair),repair_timing,56.1,0.0,-,-,10.0,-,-,3864.8
route_first (global route),global_route,58.7,0.0,-,-,3.3,0,-,3864.8
route_first (detailed route),detail_route,67.0,0.0,-,-,7.4,0,0,3864.8
route_first (sign-off slack and electrical),final,73.7,0.0,-,-,6.8,0,0,3864.8
route_slew_fix (timing repair),repair_timing,56.1,0.0,1072.4,0.0,10.0,-,-,3864.9
route_slew_fix (global route),global_route,59.0,0.0,1072.5,0.0,2.5,0,-,3864.9
route_slew_fix (detailed route),detail_route,66.2,0.0,1075.5,0.0,7.3,0,0,3864.9
route_slew_fix (routed repair),eco,66.2,0.0,1075.5,0.0,7.3,0,0,3864.9
signoff_full (whole sign-off),final,73.1,0.0,-,-,7.0,0,0,3866.1
route_lane_copies (timing repair),repair_timing,59.3,0.0,-,-,10.1,-,-,3921.1
route_lane_copies (global route),global_route,57.2,0.0,-,-,-4.0,0,-,3921.1
route_lane_copies (detailed route),detail_route,66.4,0.0,-,-,0.4,0,0,3921.1
route_lane_copies (routed repair),eco,66.4,0.0,-,-,6.2,0,0,3922.1
route_lane_copies (whole sign-off),final,80.0,0.0,-,-,6.3,0,0,3923.4
"signoff_clean_freeze (whole sign-off, clean checkout)",final,80.0,0.0,-,-,6.3,0,0,3923.3
closure_hold_drop (routed repair),eco,67.7,0.0,1066.9,0.0,12.3,0,0,3974.8
closure_hold_drop (sign-off slack and drop),final,81.0,0.0,-,-,12.1,0,0,-
bench_latency (sign-off bench group on the RTL),bench,-,-,-,-,-,-,-,-
handoff_read (hand-off views read flat and as a cell),final,66.4,0.0,1071.2,0.0,5.7,-,-,-
gatesim_test_mode (gate-level loading run in test mode),final,-,-,-,-,-,-,-,-
mutants_seeds (placement of the netlist with the clock rules),detail_place,-,-,-,-,-,-,-,3816.1
mutants_seeds (mutants at the default draw),rtl,-,-,-,-,-,-,-,-
mutants_seeds (mutants at seed 2),rtl,-,-,-,-,-,-,-,-
mutants_seeds (mutants at seed 3),rtl,-,-,-,-,-,-,-,-
drc_windows (sign-off drc, no seed and seeds 2 to 11; own check on 15 windows),final,-,-,-,-,-,-,0,-
signoff_closure (whole sign-off with --record),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_0 (make signoff and --release, clean checkout of c9714bd),final,81.0,0.0,-,-,12.1,0,0,3976.1
grade_1g2 (1.0 GHz layout timed at 833 ps by the router),eco,-99.3,-,-,-,-,-,-,-
grade_1g2 (first layout of the 1.2 GHz grade; router),eco,23.3,0.0,1065.6,0.0,14.1,0,0,4037.8
grade_1g2 (whole sign-off of the 1.2 GHz grade with --record),final,27.5,0.0,-,-,12.4,0,0,4039.1
release_1_1 (make signoff and --release for both grades; 1.0 GHz block),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_1 (make signoff and --release for both grades; 1.2 GHz grade),final,27.5,0.0,-,-,12.4,0,0,4039.1
eco_clip_count (1.0 GHz ECO, gates beside their loads; router),final,56.3,0.0,1066.8,0.0,12.5,-,0,4006.0
eco_clip_count (1.2 GHz ECO; copied gates at the mean of all they join; router),eco_edit,-113.2,-208.7,1041.2,0.0,10.3,-,0,4066.0
eco_clip_count (1.2 GHz ECO; copied gates beside their loads; router),final,5.6,0.0,1049.3,0.0,14.1,-,0,4066.4
eco_clip_count (whole sign-off of hurley_ssbi_clip with --record),final,74.2,0.0,-,-,12.1,-,0,4007.2
eco_clip_count (whole sign-off of hurley_ssbi_1g2_clip with --record),final,7.5,0.0,-,-,12.4,-,0,4067.4
release_1_2 (make signoff and --release for four levels; 1.0 GHz block),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_2 (1.2 GHz grade),final,27.5,0.0,-,-,12.4,0,0,4039.1
release_1_2 (1.0 GHz ECO),final,74.2,0.0,-,-,12.1,-,0,4007.2
release_1_2 (1.2 GHz ECO),final,7.5,0.0,-,-,12.4,-,0,4067.4
compact_first (whole sign-off of hurley_ssbi_compact),final,70.4,0.0,-,-,10.8,0,0,4021.0
compact_second (whole sign-off of hurley_ssbi_compact with --record),final,84.2,0.0,-,-,11.0,0,0,4026.4
compact_third (whole sign-off of hurley_ssbi_compact with --record),final,85.5,0.0,-,-,10.2,0,0,3993.0
compact_fourth (whole sign-off of hurley_ssbi_compact with --record),final,76.0,0.0,-,-,13.4,0,0,4019.4
eco_saturate_first (whole sign-off of hurley_ssbi_compact_sat with --record),final,76.0,0.0,-,-,13.4,0,0,4019.4
eco_saturate_second (whole sign-off of hurley_ssbi_compact_sat with --record),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4_first (make signoff from a fresh clone of 5f86bc7; 1.0 GHz block),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_4_first (1.2 GHz grade),final,27.5,0.0,-,-,12.4,0,0,4039.1
release_1_4_first (1.0 GHz ECO),final,74.2,0.0,-,-,12.1,-,0,4007.2
release_1_4_first (1.2 GHz ECO),final,7.5,0.0,-,-,12.4,-,0,4067.4
release_1_4_first (compact derivative),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4_first (saturating count; sign-off failed without the synthesized netlist),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4_second (make signoff from a fresh clone of 6243587; 1.0 GHz block),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_4_second (1.2 GHz grade),final,27.5,0.0,-,-,12.4,0,0,4039.1
release_1_4_second (1.0 GHz ECO),final,74.2,0.0,-,-,12.1,-,0,4007.2
release_1_4_second (1.2 GHz ECO),final,7.5,0.0,-,-,12.4,-,0,4067.4
release_1_4_second (compact derivative),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4_second (saturating count; faults check 12 of 14 under make, ECO route from the unordered anchor pick),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4_second (saturating count again after the two fixes, make signoff-sat-compact at 4adc718; not a release run),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4 (make signoff from a fresh clone of 87054a8; 1.0 GHz block),final,81.0,0.0,-,-,12.1,0,0,3976.1
release_1_4 (1.2 GHz grade),final,27.5,0.0,-,-,12.4,0,0,4039.1
release_1_4 (1.0 GHz ECO),final,74.2,0.0,-,-,12.1,-,0,4007.2
release_1_4 (1.2 GHz ECO),final,7.5,0.0,-,-,12.4,-,0,4067.4
release_1_4 (compact derivative),final,76.0,0.0,-,-,13.4,0,0,4019.4
release_1_4 (saturating count),final,76.0,0.0,-,-,13.4,0,0,4019.4
