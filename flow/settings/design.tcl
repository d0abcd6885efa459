# Design and kit settings

set design_name hurley_ssbi
set thread_count 4

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeram7_64x28.lef]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set power_net VDD
set ground_net VSS

# Slow corner, the one that placement is timed at
set liberty_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The macros have a typical view only, so their slow-corner figures are estimates.
lappend slow_libs $liberty_dir/fakeregfile_64x64.lib $liberty_dir/fakeram7_64x28.lib

# Wire estimates
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
