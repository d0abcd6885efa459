# hurley_ssbi sign-off configuration
include = "signoff/hurley_ssbi.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hurley_ssbi.v"
def = "build/place/hurley_ssbi.placed.def"

# The kit's models of both macros lack their LEF pins, so the project's own stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hurley_ssbi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hurley_ssbi.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains after global placement"
