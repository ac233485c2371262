First full sign-off run
=======================

Run ``s02``: ``signoff run signoff/trp.toml`` on the layout of ``r11`` (routed with one detailed-route
pass, 15,835 router markers, GDS streamed), with 12 threads, in 12 minutes, followed by
``make own-checks``. Both modes were timed at SS, TT and FF with parasitics extracted by sign-off.
The verdict was ``SIGNOFF FAIL``: 22 checks passed, seven failed, and five had nothing to judge
(frozen, antenna, rebuilt, levels, faults).

Failed checks::

  FAIL  routing      4 of 39 items passed   (9,807 markers, most Lef58EolKeepOut on M2)
  FAIL  drc          3 of 17 items passed   (244 markers in 14 rules beyond a stock block's)
  FAIL  lvs          6 of 7 items passed    (893 shorts)
  FAIL  slack        40 of 42 items passed  (hold -1.0 ps at FF on 2 scan endpoints, both modes)
  FAIL  clocks       15 of 16 items passed  (port skew 69.8 ps against 50 ps, 9 of 909 registers)
  FAIL  electrical   10 of 13 items passed  (30 slew misses at FF, worst 0.337 ns against 0.32;
                                             scan_in[0] and scan_in[2] without a port buffer)
  FAIL  record       runs/signoff.csv did not exist yet (written by the second run below)

Routing, DRC and LVS fail for one cause, the unfinished detailed route of ``r11``. The slew misses
and the two hold endpoints are what a repair after routing would treat, and the flow has none yet.
The port skew is the tree's skew (``r09``): the east queue pointers are clocked latest.

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (30 of 30, 20 of 20),
gatesim (24 of 24), size, structure, crossings, equiv, rtl, placement, macros, grid, power, ir,
corners, parasitics, constrained, exceptions, sdc, goals (``bench_tile_cycles`` 256,
``utilisation_pct`` 50.9 against 52).

===============================  ====================  ===========================
Figure (s02)                     Value                 Limit
===============================  ====================  ===========================
Setup slack, SS / TT / FF        +16.6 / +125.9 / +188.2 ps    at least 0
Hold slack, SS / FF              +3.1 / -1.0 ps        at least 0
Shift setup slack at SS          +667 ps               at least 0
gpu_clk mean arrival at SS       317 ps
Clock skew (sign-off)            115 ps
Port skew                        69.8 ps               50 ps
Clock-pin slew                   29.2 ps               60 ps
Placed cells                     46,287
Cell area                        7,838 um2
Utilization                      50.9%                 52%
Die                              223.344 x 179.550 um (40,101 um2)
Power on the workload            76.8 mW (macros 61.5 mW, clock 9.3 mW, leakage 2.0 mW)
Static IR drop                   0.88% (6.2 mV)        3%
Router markers / DRC markers     9,807 / 244           0 / 0
===============================  ====================  ===========================

The project's own checks on the same layout (``make own-checks``): every chain shifts (lengths 1553
to 1554 on gpu_clk and 509 on ring_clk), no control output is unknown after reset, the SLVT share
is 11.95% of 46,287 cells (limit 35%). The gpu_clk insertion delay is 391.6 ps against 350 ps and
the skew 116.7 ps against 80 ps at SS, over 10,890 flop and macro clock pins, with the SPEF that
the flow extracted (``6_final.spef``).

Every miss stands in ``signoff/pending`` with its figure. A second run with ``--record`` on the
same layout gave the same figures, marked the listed checks OPEN, and wrote ``runs/signoff.csv``;
its only failure was the pending row for ``record`` itself, which was then removed. Not run: a detailed route to the end, a
repair after routing, the hand-off views.
