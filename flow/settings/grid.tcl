# Power grid settings

# Followpin rails on M1 and M2
set rail_width 0.018

# Straps: layer, width, gap between the VDD and VSS strap, pitch, offset from the core edge
set straps {
  M5 0.120 0.072  5.40 1.00
  M6 0.288 0.096  5.40 1.00
  M7 0.544 0.128 10.80 2.00
  M8 1.600 1.000  5.40 2.00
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

# Straps over the macros: layer, width, gap, pitch, offset from the macro's edge
# Each bank draws about 6.8 mW through its M4 bars at the workload, so the core grid's one strap of each net
# per bank left 15 mV on VDD. Straps at 2.16 um on M5 and M6 feed every bar from several points.
set macro_straps {
  M5 0.120 0.420 2.16 0.30
  M6 0.288 0.252 2.16 0.30
}

# Macro supply pins on M4 reach the M5 straps that cross them, and the macro straps reach the core grid's M7
set macro_connect {{M4 M5} {M5 M6} {M6 M7}}

# Drop estimate: each macro's power at the workload, Liberty's internal power at the workload's activity
# plus the specification's figure, as sign-off draws it. M8 and M9 resistance in kohm/um at minimum width
# from the extraction rules, since the platform gives those layers none.
set macro_power {
  fakeregfile_64x64 6.8e-3
  fakeram7_64x28    1.4e-3
}
set supply_layer_resistance {
  M8 8.44656e-3
  M9 8.89465e-3
}
