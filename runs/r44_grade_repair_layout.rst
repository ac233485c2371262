Speed grade layout of the repaired RTL
======================================

Run ``r44`` is the speed grade ``trp_1100`` laid out again from the RTL of commit ``89fb2f6`` (see
``r43``), in the grade's outline, constraints and flow settings of ``r42``. ``make grade-final``
built it stage by stage in the working checkout, at 8 threads. Its first sign-off run ``s34``
failed on one routing rule. A route repair added to the grade's post-ECO stage routed the signal
net again, but gave the same wires, and ``s35`` failed on the same rule; the repair now routes
both nets again (see below).

Stages
------

================== ======================================================================
Stage              Result
================== ======================================================================
Synthesis          40,287 cells, equal to the base's netlist but for source paths
Placement          18,805 um², worst setup +3.3 ps at SS with ideal clocks
Global route       480,818 um, no overflow; setup +1.28 ps, hold +9.00 ps (931 hold buffers)
Detailed route     388,784 um, 0 violations
Hold ECO           1 clock gate to LVT, no delay buffer; setup +9.27 ps, hold +5.68 ps (flow)
Slew repair        no pin within 10 ps of the 320 ps limit, no swap
Route repair       ``net7136`` routed again (see below)
================== ======================================================================

At the global route the worst path ran from ``u_control_sync.q[1]`` (the synchronized freeze
bit) into the event counters' increment chain, a path that the base RTL has as well. The wire is
2.8% longer than ``r42``'s at the global route and at the detailed route.

The route repair
----------------

``s34`` (``signoff run signoff/trp_1100.toml --record``) passed every check but ``routing``::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_49_ring_clk and net7136 at 168.687 17.883 um

The router's own check had read no violation there. ``grade/route_repair.tcl``, a third post-ECO
script after the slew repair, takes the wires off the listed signal net, ``net7136``, and routes it
again with every other wire kept, through the ECO route of ``flow/eco_route.tcl``. Its first
session stopped on a pin without access (DRT-1231, ``net7310``), as the hold ECO's first session
often does; the second took that net as well and routed, with no marker on either net. The
post-ECO stage of ``flow/Makefile.flow`` now runs a script again in a fresh session when it stops
so, at most three times, as the hold ECO does.

``s35`` on the repaired layout failed on the same rule at the same place: the router had drawn
``net7136`` again as before, beside the unchanged clock wire. The repair now lists the clock leaf
net ``clknet_leaf_49_ring_clk`` as well, so that both are drawn again, together with ``net7310``
from the access list; its session routed them with no marker on them. ``s37`` on that layout gives SIGNOFF PASS with
28 checks: setup +9.3 ps at SS and +151.0 ps at FF, hold +15.2 ps at SS and +5.68 ps at FF,
utilization 52.008%, 388,784 um of wire, the same figures as ``s35`` but for ``routing``.

``s34`` otherwise read: setup +9.3 ps at SS and +151.0 ps at FF, hold +15.2 ps at SS and +5.68 ps
at FF, port skew 26.9 ps, clock-pin slew 52.8 ps at TT, static drop 1.06%, utilization 52.008%,
44,909 placed cells, 388,785 um of wire, 82.5 mW on the workload.
