# TRP ECO revision sign-off configuration: the function part
include = "signoff/trp_eco.limits.toml"
design = "eco/design.json"

# The platform ships fakeram7_64x256 as an empty stub, so the queue macro takes the project's model
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tree/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains are stitched by location after global placement"
