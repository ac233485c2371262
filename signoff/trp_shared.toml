# TRP sign-off configuration: the part that every level shares
# Included by signoff/trp.toml (the base revision), signoff/trp_eco.toml (the ECO revision) and
# signoff/trp_1100.toml (the 1.1 GHz speed grade), each of which names its own modes.
# It holds what follows the implementation: port budgets, the utilization goal, the allowed
# constant outputs, the inserted scan ports and the clock-domain crossings.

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

# Utilization on the routed layout, as the requirements count it: cells, taps and macros over the core.
# The outline is set for 52%, so the routed figure is held to it within half a point.
[[goal]]
figure = "utilisation_pct"
min = 51.5
max = 52.5

# Warp word bits 255:219 are zero by the specification's warp word layout
[[allow]]
what = "constant_output"
names = ["warp0_data[219]", "warp0_data[220]", "warp0_data[221]", "warp0_data[222]", "warp0_data[223]", "warp0_data[224]", "warp0_data[225]", "warp0_data[226]", "warp0_data[227]", "warp0_data[228]", "warp0_data[229]", "warp0_data[230]", "warp0_data[231]", "warp0_data[232]", "warp0_data[233]", "warp0_data[234]", "warp0_data[235]", "warp0_data[236]", "warp0_data[237]", "warp0_data[238]", "warp0_data[239]", "warp0_data[240]", "warp0_data[241]", "warp0_data[242]", "warp0_data[243]", "warp0_data[244]", "warp0_data[245]", "warp0_data[246]", "warp0_data[247]", "warp0_data[248]", "warp0_data[249]", "warp0_data[250]", "warp0_data[251]", "warp0_data[252]", "warp0_data[253]", "warp0_data[254]", "warp0_data[255]", "warp1_data[219]", "warp1_data[220]", "warp1_data[221]", "warp1_data[222]", "warp1_data[223]", "warp1_data[224]", "warp1_data[225]", "warp1_data[226]", "warp1_data[227]", "warp1_data[228]", "warp1_data[229]", "warp1_data[230]", "warp1_data[231]", "warp1_data[232]", "warp1_data[233]", "warp1_data[234]", "warp1_data[235]", "warp1_data[236]", "warp1_data[237]", "warp1_data[238]", "warp1_data[239]", "warp1_data[240]", "warp1_data[241]", "warp1_data[242]", "warp1_data[243]", "warp1_data[244]", "warp1_data[245]", "warp1_data[246]", "warp1_data[247]", "warp1_data[248]", "warp1_data[249]", "warp1_data[250]", "warp1_data[251]", "warp1_data[252]", "warp1_data[253]", "warp1_data[254]", "warp1_data[255]"]
reason = "the warp word defines bits 255:219 as zero"

# Clock-domain crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
to = ["u_gpu_reset.u_stage1", "u_gpu_reset.u_stage2"]
modes = ["func"]
reason = "gpu_rst_n asserts the two-flop reset synchronizer at once and is released through it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "ring_rst_n passes a plain two-flop synchronizer, so both its assertion and its release are synchronous to ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_gpu_reset.u_stage2"]
modes = ["func"]
reason = "the ring node sees the gpu_clk logic in reset through a two-flop synchronizer and restarts the counter handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_counter_link.acknowledge", "u_ring_node.request", "u_ring_node.counter_clear", "u_ring_node.counter_freeze"]
modes = ["func"]
reason = "the four-phase request and acknowledge of the counter copy, and the clear and freeze levels of the control register"

[[crossing]]
scheme = "qualified"
from = ["u_counter_link.hold"]
to = ["u_ring_node.copy"]
modes = ["func"]
reason = "the held counters stay still while the acknowledge is high, and the ring side copies them only after its synchronizer has seen the acknowledge"
