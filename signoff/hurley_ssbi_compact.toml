# hurley_ssbi_compact sign-off configuration: the compact derivative, the 1.0 GHz block's function with the
# clipped-symbol counter, synthesized whole and laid out in a strip of its own
include = ["signoff/hurley_ssbi_compact.limits.toml", "signoff/hurley_ssbi.shared.toml"]

# The patched copy of the frozen sources, which make builds from eco/clip_count
design = "build/clip_count/src/design.json"

# The derivative shares the patched copy's synthesized netlist, made at the 1.0 GHz setting
[files]
synth = "build/clip_count/synth/hurley_ssbi.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

# Each mode reads the 1.0 GHz setting, the core_clk period, ahead of the mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.shift.sdc"]
