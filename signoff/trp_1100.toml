# TRP 1.1 GHz speed grade sign-off configuration: the implementation's part
# The grade is the base revision's function with its own RTL patches (grade/), constraints, outline
# and flow settings (grade/config.mk), built in its own flow variant by make grade-final.
include = ["signoff/trp_1100.limits.toml", "signoff/trp_shared.toml"]
design = "grade/design.json"

# The grade's results; -D results=DIR points a trial run elsewhere
[vars]
results = "build/flow/results/asap7/trp/trp_1100"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trp_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trp_1100_shift.sdc"]

# Die area
# The outline holds the grade's routed area at 52% and 1.25:1 (grade/outline.tcl). Until the grade's
# first routed area fixes it, the goal is the base's.
[[goal]]
figure = "die_area_um2"
max = 38700

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/grade/tree/models/fakeram7_64x256.sv"]
