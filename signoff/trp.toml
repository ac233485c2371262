# TRP sign-off configuration: the implementation's part
include = "signoff/trp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/trp/base/1_synth.v"
odb = "build/flow/results/asap7/trp/base/6_final.odb"
gds = "build/flow/results/asap7/trp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains are stitched by location after global placement"
