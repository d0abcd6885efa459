# Timing repair settings

# Cells that repair may use; SDFL flops have another function than the SDFH ones that scan put in
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}

# SLVT cells come in only where LVT falls short, up to the specification's share of cells
set slvt_cells *_ASAP7_75t_SL
set slvt_limit_pct 28

# Slack to aim for in ps, beyond what the placement estimates give, for the wires to come
set setup_margin 10
set hold_margin 15
