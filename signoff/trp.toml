# TRP sign-off configuration: the implementation's part
include = "signoff/trp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/trp/base/1_2_yosys.v"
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

# Every port: the HSU, the shader cores and the ring are driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan ports are idle in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# The tester drives every port at 100 MHz in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Utilization on the routed layout, as the requirements count it: cells, taps and macros over the core
[[goal]]
figure = "utilisation_pct"
max = 52
