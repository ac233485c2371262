Speed grade layout in its own outline
=====================================

Run ``r42`` is the grade ``trp_1100``: the base RTL with the grade's constraints and flow settings,
in the outline derived from r41's routed area (core 215.730 x 172.530 um, die 220.050 x
176.850 um), built by ``make grade-final`` stage by stage in the working checkout. Its first
sign-off run ``s29`` failed on one pin's slew; the slew repair added after the hold ECO cleared
it, and ``s30`` gives SIGNOFF PASS.

Stages
------

================== ======================================================================
Stage              Result
================== ======================================================================
Synthesis          40,079 cells, equal to the base's netlist but for source paths
Placement          18,789 um², worst setup -17.1 ps at SS (``warp{p}_valid``), ideal clocks
Clock tree         the base's method, no useful skew; setup +2.6 ps, hold +1.6 ps (88 hold buffers)
Global route       467,829 um, no overflow; setup +3.5 ps, hold +9.0 ps (776 hold buffers)
Detailed route     0 violations
Hold ECO           4 clock gates to LVT, 3 delay buffers; setup +16.5 ps, hold +1.5 ps (flow)
Slew repair        1 flop to SLVT (see below)
================== ======================================================================

The placed figure is the CI flow report's (``scripts/flow_report.tcl`` on ``3_place.odb``, which
CI rebuilt byte for byte in a fresh clone of ``5345627``); the rest are the flow's own logs. At
placement the worst path is 17.1 ps short, within 5% of the period.

The slew repair
---------------

``s29`` failed ``electrical`` on one pin::

    fail slew/func/SS: 1 pins over; worst u_pipe1.u_scanner.pass_last_read$_SDFF_PN0_/SI 0.3214 ns (at most 0.32)

The pin is a scan link. Its net is driven by ``u_pipe1.u_scanner.read_pending_buffer``, an LVT
``SDFHx1`` whose ``QN`` also feeds two placement buffers, and the flow's repair, which works on
estimated wires, left it. ``grade/slew_pick.tcl`` extracts the routed database, lists every pin
within 10 ps of the kit's 320 ps limit at SS, and swaps each net's driver to its SLVT twin where no
slack falls below zero; ``grade/slew_apply.tcl`` makes the swaps on a fresh copy of the ECO's
database, because an extraction changes the database's wires. The first version wrote the extracted
database itself, and its GDS then lacked 15 wires and vias on M2 (``lvs`` in a sign-off run that was
stopped and replaced). With the two sessions::

    Slew ECO: u_pipe1.u_scanner.read_pending_buffer$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_pipe1.u_scanner.pass_last_read$_SDFF_PN0_/SI from 321.4 to 281.0 ps
    Slew ECO: after 1 swaps, setup 16.58 ps at slow, hold 1.48 ps at fast

Sign-off
--------

``s30`` (``signoff run signoff/trp_1100.toml --record``) passed 28 checks: setup +13.5 ps at SS
and +153.3 ps at FF, hold +17.4 ps at SS and +2.96 ps at FF, port skew 30.8 ps against 45.5 ps,
clock-pin slew 48.1 ps at TT, static drop 0.91%, utilization 51.959%, die 38,916 um², 44,748
placed cells, 378,115 um of wire, 82.6 mW on the workload at TT. The own checks passed: scan shift
through all 8 chains, no unknown output after reset, insertion 323.3 ps and skew 72.5 ps at SS,
SLVT share 9.22%. ``signoff run --release`` on the same layout (``s31``) passed 29 checks, the
record check among them, and ``make views VIEWS_REVISION=trp_1100`` wrote the hand-off views,
which ``scripts/check_views.py`` passed.

By class
--------

``make path-classes`` on ``s30``'s layout and extraction, against ``r21`` at 909 ps (r40), setup at
SS, worst slack in ps and failing endpoints:

=================================== =============== ===============
Class                               r21 at 909 ps   r42
=================================== =============== ===============
``warp0_ready``                     -69.7 (16)      +13.5 (0)
``warp1_ready``                     -60.3 (11)      +16.7 (0)
queue macro writes, pipe 0          -54.7 (7)       +31.1 (0)
queue macro writes, pipe 1          -60.3 (2)       +19.9 (0)
scanner to bin table, pipe 0        -51.8 (69)      +31.2 (0)
scanner to bin table, pipe 1        -22.7 (10)      +19.7 (0)
bin table loop, pipe 0              +6.4            40 or more
queue state to bin table, pipe 0    +7.7            +37.9
queue state to bin table, pipe 1    +9.0            40 or more
``warp0_valid`` and data            +12.5           40 or more
=================================== =============== ===============

"40 or more" means no path of the class was below the report's 40 ps limit. ``s30`` gives the
output paths from the synchronized reset to ``warp{p}_valid`` +66.8 ps at SS.

How it was built
----------------

The stages up to the hold ECO ran once. The slew repair was added afterwards, and with it the grade
makefile left itself out of the synthesis inputs and named the post-ECO scripts; the stamps of the
earlier stages were then written by hand with their new hashes instead of running them again,
since none of those stages reads either change. The post-ECO and final stages then ran. A fresh
clone builds every stage from the committed files.

What was not run
----------------

In a fresh clone of ``5b358bc``, ``make grade-final`` rebuilt the layout: the placed database, the
ECO's database and ``6_final.odb`` are equal byte for byte to this run's, and ``signoff run
signoff/trp_1100.toml`` there (``s32``) gave SIGNOFF PASS, 28 checks, with the same figures and
its record check (17 figures within 2% of ``s30``'s) passing. The base and ECO levels were not
rebuilt in that clone beyond the base's global route. The grade's hold at FF (+2.96 ps) leaves less than the few ps by which a top level that times the block
flat reads hold worse (TRP specification, Clocks); the integration notes say so.
