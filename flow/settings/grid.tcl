# Power grid settings

# Followpin rails on M1 and M2
set rail_width 0.018

# Straps: layer, width, gap between the VDD and VSS strap, pitch, offset from the core edge
set straps {
  M5 0.120 0.072  5.40 1.00
  M6 0.288 0.096  5.40 1.00
  M7 0.544 0.128 10.80 2.00
  M8 1.600 1.000 10.80 2.00
}

# Supply pins: M9 straps the height of the strip, this many pairs across the width
set pin_layer_straps {M9 1.600 1.000}
set pin_strap_pairs 2

# The DRC deck wants 45 nm between V6 cuts where the LEF allows 34, and V8 arrays at the
# LEF's 57 nm spacing break the sign-off wire check, so both arrays are spaced wider.
set cut_pitches {
  {M6 M7} {0.078 0.078}
  {M8 M9} {0.114 0.114}
}

# Macro supply pins on M4 reach the M5 straps that cross them
set macro_connect {M4 M5}

# Drop estimate: the macro powers of the specification, and M8 and M9 resistance in kohm/um
# at minimum width from the extraction rules, since the platform gives those layers none.
set macro_power {
  fakeregfile_64x64 1.2e-3
  fakeram7_64x28    0.6e-3
}
set supply_layer_resistance {
  M8 8.44656e-3
  M9 8.89465e-3
}
