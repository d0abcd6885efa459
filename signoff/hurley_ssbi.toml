# hurley_ssbi sign-off configuration: the 1.0 GHz block
include = ["signoff/hurley_ssbi.limits.toml", "signoff/hurley_ssbi.shared.toml"]
design = "design.json"

[files]
synth = "build/synth/hurley_ssbi.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Each mode reads the grade's setting, the core_clk period, ahead of the mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi.grade.sdc", "constraints/hurley_ssbi.shift.sdc"]
