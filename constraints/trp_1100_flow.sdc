# TRP at the 1.1 GHz speed grade (trp_1100), flow constraints
# The base's flow constraints (constraints/trp_flow.sdc) on the grade's functional mode.

# Read the functional mode, with the path taken from the flow because the flow reads a copy of this file.
source $::env(TRP_CONSTRAINTS)/trp_1100_func.sdc

# Free scan_en again, so that placement and repair also see the shift paths (scan enable and chain hold).
unset_case_analysis [get_ports scan_en]

# scan_en only switches between shift and capture, at the 10 ns of the shift mode. Bound its fanout
# tree as in shift (10 ns less the tester's 4 ns) and do not let the crossing bound from gpu_clk into
# ring_clk apply to it, or the flow builds a 909 ps tree to the ring node's flops.
set_max_delay 6000 -from [get_ports scan_en]
