# hurley_ssbi_clip sign-off configuration: the clipped-symbol counter, an ECO on the 1.0 GHz block's routed database
include = ["signoff/hurley_ssbi.limits.toml", "signoff/hurley_ssbi.shared.toml"]

# The patched copy of the frozen sources, which make builds from eco/clip_count
design = "build/clip_count/src/design.json"

[files]
synth = "build/clip_count/synth/hurley_ssbi.v"
def = "build/clip_count/layout/final.def"
gds = "build/clip_count/layout/final.gds"

# Each mode reads the grade's setting, the core_clk period, ahead of the mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.shift.sdc"]

# The ECO starts from the 1.0 GHz block's final database and keeps its ports, pins, pin order, outline and placement
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released layout, whose floorplan, pins and placed cells the chip keeps"
# The cells of the old cones that the ECO removed: gates and repair buffers that drove only the changed pins,
# as the ECO stage lists them in layout/report/eco_removed.txt (89 cells)
except = [
  "rebuffer1305", "rebuffer1790", "remap2115", "u_ahb_slave._243_", "u_ahb_slave._244_", "u_ahb_slave._245_",
  "u_ahb_slave._246_", "u_ahb_slave._247_", "u_ahb_slave._248_", "u_ahb_slave._249_", "u_ahb_slave._250_",
  "u_ahb_slave._251_", "u_ahb_slave._252_", "u_ahb_slave._253_", "u_ahb_slave._275_", "u_ingress_gate._03_",
  "u_ingress_gate._04_", "u_register_bank._383_", "u_register_bank._384_", "u_register_bank._385_",
  "u_register_bank._386_", "u_register_bank._387_", "u_register_bank._388_", "u_register_bank._389_",
  "u_register_bank._392_", "u_register_bank._393_", "u_register_bank._394_", "u_register_bank._395_",
  "u_register_bank._396_", "u_register_bank._397_", "u_register_bank._398_", "u_register_bank._399_",
  "u_register_bank._400_", "u_register_bank._401_", "u_register_bank._402_", "u_register_bank._403_",
  "u_register_bank._404_", "u_register_bank._405_", "u_register_bank._406_", "u_register_bank._408_",
  "u_register_bank._409_", "u_register_bank._410_", "u_register_bank._411_", "u_register_bank._412_",
  "u_register_bank._413_", "u_register_bank._415_", "u_register_bank._416_", "u_register_bank._417_",
  "u_register_bank._418_", "u_register_bank._419_", "u_register_bank._420_", "u_register_bank._421_",
  "u_register_bank._422_", "u_register_bank._423_", "u_register_bank._424_", "u_register_bank._425_",
  "u_register_bank._426_", "u_register_bank._427_", "u_register_bank._428_", "u_register_bank._429_",
  "u_register_bank._430_", "u_register_bank._431_", "u_register_bank._432_", "u_register_bank._433_",
  "u_register_bank._434_", "u_register_bank._435_", "u_register_bank._436_", "u_register_bank._437_",
  "u_register_bank._438_", "u_register_bank._439_", "u_register_bank._440_", "u_register_bank._441_",
  "u_register_bank._442_", "u_register_bank._443_", "u_register_bank._444_", "u_register_bank._445_",
  "u_register_bank._446_", "u_register_bank._447_", "u_register_bank._448_", "u_register_bank._449_",
  "u_register_bank._450_", "u_register_bank._451_", "u_register_bank._452_", "u_register_bank._453_",
  "u_register_bank._454_", "u_register_bank._455_", "u_register_bank._456_", "u_register_bank._457_",
  "u_register_bank._458_"
]

# Goals of the ECO: no start cell moves, and the cells added stay within twice the plan's estimate of 470
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 940

# Planted faults of the counter, each on the patched copy, which the bench must catch
[[fault]]
patch = "eco/clip_count/faults/clip_abandoned_counted.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_count/faults/clip_cleared_by_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_count/faults/clip_count_beats.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_count/faults/clip_data_beats_only.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_count/faults/clip_high_end_only.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_count/faults/clip_restart_keeps_mark.patch"
fails = "bench"
