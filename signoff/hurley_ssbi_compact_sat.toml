# hurley_ssbi_compact_sat sign-off configuration: the compact derivative with CLIPPED_SYMBOLS saturating at 65,535
# and cleared by any write, a metal-only ECO on the derivative's final database made from its spare cells
include = ["signoff/hurley_ssbi_compact.limits.toml", "signoff/hurley_ssbi.shared.toml"]

# The patched copy of the frozen sources, which make builds from eco/clip_count and then eco/clip_saturate
design = "build/clip_saturate/src/design.json"

# files.synth is the patched copy's synthesized netlist, made at the 1.0 GHz setting; the layout is the ECO's
[files]
synth = "build/compact/clip_saturate/synth/hurley_ssbi.v"
def = "build/compact/clip_saturate/layout/final.def"
gds = "build/compact/clip_saturate/layout/final.gds"

# Each mode reads the 1.0 GHz setting, the core_clk period, ahead of the mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.shift.sdc"]

# The ECO starts from the derivative's final database, whose base layers are ordered: it keeps every cell where
# it stands, the clock tree, and the wiring of every layer from V3 up. M1 is left out, because every new VIA12
# counts as wiring on M1 here, although the via's M1 enclosure lies within the pin that it lands on; the own
# check masks holds the merged M1 of the GDS equal to the start's.
[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO from the spare cells on the derivative's released layout; only V1, M2, V2 and M3 may change"

# Goals of the ECO: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose wiring the change may touch: the eight new nets, the nine that gain a pin, the three reset and
# tie nets that lose pins, and one neighbour routed again
[[goal]]
figure = "nets_rerouted"
max = 21

# Planted faults of the saturating count, each on the stacked copy. The bench's runs never reach 65,535, so the
# register bank's own test, which counts a pulse every cycle, judges the wrap; the make call names the level
# directly, so that it takes the planted copy as it stands.
[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_wraps.patch"
command = "make unit-saturate ECO=sat GRADE=compact"
says = "FAIL count holds at 65,535"

[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_read_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_table_write_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_collision_counts.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_saturate_other_write_clears.patch"
fails = "bench"

# Faults of the clipped-symbol counter, moved onto the stacked copy
[[fault]]
patch = "eco/clip_saturate/faults/clip_abandoned_counted.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_cleared_by_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_count_beats.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_data_beats_only.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_high_end_only.patch"
fails = "bench"

[[fault]]
patch = "eco/clip_saturate/faults/clip_restart_keeps_mark.patch"
fails = "bench"

# Planted faults of the ECO's layout: a map that reads the wrong count bit, which the proof against the patched RTL
# must refuse, and a scan buffer left on the net that the gated pulse takes over, which the ECO's own check of the
# scan connections must stop
[[fault]]
patch = "eco/clip_saturate/faults/spare_map_wrong_bit.patch"
build = "make final-sat-compact"
fails = "equiv"

[[fault]]
patch = "eco/clip_saturate/faults/spare_scan_buffer_left.patch"
command = "make final-sat-compact"
says = "scan flops changed their clock, scan enable or scan source"
