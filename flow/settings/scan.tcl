# Scan settings

# Plain flops and the scan flops of the same drive that replace them
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Ports
set scan_enable_port scan_en
set scan_in_bus scan_in
set scan_out_bus scan_out

# Reset synchronizer first stages stay plain flops
set unscanned_flops {*reset_sync*first_stage*}

# Chains of each clock domain, each starting and ending within reach of the north edge
set chains {
  core_clk {0 1 2 3 4 5 6}
  fab_clk  {7}
}
set chain_end_reach 50.0
