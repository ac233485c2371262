# TRP sign-off configuration: the implementation's part
include = ["signoff/trp.limits.toml", "signoff/trp_shared.toml"]
design = "design.json"

# The flow's results; -D results=DIR points a trial run elsewhere
[vars]
results = "build/flow/results/asap7/trp/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trp_shift.sdc"]
