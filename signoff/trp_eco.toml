# TRP ECO revision sign-off configuration: the implementation's part
# The ECO revision is the base revision's routed database with the starvation rule patched in
# (make eco-final). Its RTL is build/eco/tree, made by make eco-tree from the patches in eco/.
include = ["signoff/trp_eco.limits.toml", "signoff/trp_shared.toml"]
design = "eco/design.json"

# The ECO variant's results, and the base revision's database that the ECO starts from
[vars]
results = "build/flow/results/asap7/trp/trp_eco"
base = "build/flow/results/asap7/trp/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO leaves the clock tree, the pins, their order and the outline as they are. The new
# registers are new sinks of existing clock leaves.
[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_pipe0.u_bin_table.starve_*", "u_pipe1.u_bin_table.starve_*"]
reason = "the starvation rule's 28 registers (starve_count and starve_pick in each pipe's bin table) join existing clock leaves as new sinks"

# The ECO moves at most 400 existing instances
[[goal]]
figure = "cells_moved"
max = 400

# The patch keeps every existing cell: none is removed, and only the setup swaps to SLVT after the
# route change masters, fewer than 400 with the moved ones
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 399

# Only the nets that the patch connects, and the nets of router markers next to them, are routed
# again; release 1.0's stage routed every net again (28,382)
[[goal]]
figure = "nets_rerouted"
max = 2000

# The platform ships fakeram7_64x256 as an empty stub, so the queue macro takes the project's model
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tree/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trp_shift.sdc"]
