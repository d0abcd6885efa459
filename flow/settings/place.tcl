# Placement settings

# Cells that placement may not add or size to; SLVT is kept for timing repair after the clock tree
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# Global placement
set place_density 0.60
set place_padding 1

# Design repair
set slew_margin 20
set cap_margin 20
