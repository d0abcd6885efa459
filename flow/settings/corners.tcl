# Timing corner settings

# Fast corner (FF, 0.77 V, 0 C), where hold is repaired beside the slow corner that setup reads
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs \
    $liberty_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $liberty_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}

# Typical corner (TT, 0.7 V, 25 C), for the hand-off view alone
set typical_libs {}
foreach vt {LVT SLVT} {
  lappend typical_libs \
    $liberty_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $liberty_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}

# The macros have one typical view, which serves every corner
set macro_libs [list $liberty_dir/fakeregfile_64x64.lib $liberty_dir/fakeram7_64x28.lib]
