# Placement settings

# Cells that placement may not add or size to; SLVT is kept for timing repair after the clock tree
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# Global placement
# With a site of padding on each side the cells fill about two thirds of the free rows, so the
# target density stands just above that. A lower one is raised by the placer anyway.
set place_density 0.70
set place_padding 1

# Design repair
set slew_margin 20
set cap_margin 20
