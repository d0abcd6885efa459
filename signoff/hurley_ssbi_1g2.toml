# hurley_ssbi_1g2 sign-off configuration: the 1.2 GHz grade, with the same RTL, pins and outline
include = ["signoff/hurley_ssbi_1g2.limits.toml", "signoff/hurley_ssbi.shared.toml"]
design = "design.json"

[files]
synth = "build/1g2/synth/hurley_ssbi.v"
def = "build/1g2/layout/final.def"
gds = "build/1g2/layout/final.gds"

# Each mode reads the grade's setting, the core_clk period, ahead of the mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi_1g2.grade.sdc", "constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi_1g2.grade.sdc", "constraints/hurley_ssbi.shift.sdc"]

# The workload runs core_clk at the grade's period, so that power and drop are those at 1.2 GHz; sign-off
# holds the run's period to the functional constraints' within 1%
[power]
workload = "test=workload +period_ns=0.833"
