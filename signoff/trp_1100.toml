# TRP 1.1 GHz speed grade sign-off configuration: the implementation's part
# The grade is the base revision's RTL with its own constraints, outline and flow settings
# (grade/config.mk), built in its own flow variant by make grade-final. Patches in grade/, of which
# there are none, would be applied to a copy of the RTL.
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
# The outline holds the grade's first routed area (r41, 19,357 um2 of cells, taps and macros) at
# 52% and 1.25:1, snapped to 38,916 um2 (grade/outline.tcl).
[[goal]]
figure = "die_area_um2"
max = 39000

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/grade/tree/models/fakeram7_64x256.sv"]
