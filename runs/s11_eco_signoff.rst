First sign-off of the ECO revision
==================================

Run ``s11``: ``signoff run signoff/trp_eco.toml --record`` on the layout of ``r23``, then
``make own-checks`` and ``make eco-clock-report`` on the same layout. SIGNOFF FAIL, 21 checks
passed. The figures went to ``runs/signoff.csv``.

::

  SIGNOFF FAIL trp_eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, frozen, power, ir, clocks, goals

What passes
-----------

Routing, DRC and LVS are clean, and so are placement, grid, macros, structure, crossings, the SDC,
exceptions and the bench, coverage and mutant checks of the ECO sources. Slack passes in both modes
at every corner:

==========  =============  ===========
Corner      Setup (func)   Hold
==========  =============  ===========
SS          +18.7 ps       +22.1 ps
TT          +145.4 ps      +12.6 ps
FF          +206.7 ps      +2.1 ps
==========  =============  ===========

Shift setup is +628.2 ps at SS. Port skew is 28.0 ps, clock skew 53.4 ps. The ``[frozen]`` table
finds 2 moved cells (goal at most 400), 2,083 added, 921 removed and 18 resized, with 28,730 nets
rerouted. The own checks pass: the scan shift through every chain, no unknown output after reset,
SLVT share 9.40%, ``gpu_clk`` insertion 303.1 ps and skew 69.8 ps at SS, and free rows of 1,873 and
2,133 um2 beside the close registers.

What fails
----------

The pipe 0 patch is wrong. ``equiv`` finds exactly the 14 new registers of pipe 0 different from the
synthesized ECO netlist, and pipe 1's equal::

  fail registers: 14 of 11413 registers' next states differ from the synthesised netlist:
  u_pipe0.u_bin_table.starve_count[0], ... starve_pick[0] and 9 more

The gate-level bench sees the same fault: pipe 0 offers a starvation warp too early in 11 of 12
runs of the final netlist (``starvation warp offered 2 cycles after warp_valid was last high``),
while the synthesized netlist passes. ``rtl`` fails with it, and ``power`` and ``ir`` cannot take
activity from the failing workload run. ``scripts/eco_patch.py`` proves its patched base synthesis
netlist equal to the ECO netlist, but the plan is applied to the database's netlist, which has scan
flops, buffers and gate copies that the synthesis netlist lacks, and nothing checks that step.

The other failures:

* ``frozen``: the hold ECO swapped three clock gate copies to the LVT cell of the same footprint.
  Their place and sinks are kept, and the check counts the master change.
* ``clocks``: clock-pin slew at TT is 63.4 ps (at most 60) at 4 pins of pipe 1's new flops. Their
  leaf ``balance_179_net7157`` went from 7 to 11 sinks, and its buffer was not resized.
* ``goals``: utilization 52.70% (goal 51.5 to 52.5), the base's 52.43% plus the patch.

Hold at FF is +2.1 ps. That passes the check, but it is under the 5 ps that the requirements ask to
leave, because the revision applies only the hold ECO's swaps (``runs/r23_eco_full_route.rst``).

The clock leaf report of review finding E5 (``make eco-clock-report``, before and after at SS)::

  balance_161_net7139   3 >  8 sinks   max arrival 279.9 > 293.3 ps   warp0_ready, warp0_valid
  balance_179_net7157   7 > 11 sinks   max arrival 272.2 > 298.8 ps   warp1_ready, warp1_valid
  gpu_clk insertion delay     301.4 >    303.1 ps
  gpu_clk skew                 69.2 >     69.8 ps
  warp0_valid setup slack     103.9 >     98.4 ps
  warp1_valid setup slack     136.1 >    117.5 ps

Six of the eight leaves that the new flops join clock a port-facing flop, among them both pipes'
``warp_valid``, which the plan excluded.

Cause of the pipe 0 fault
-------------------------

A comparison of the register leaves behind each new register's D input, in the final netlist and
in the ECO synthesis netlist, differs in one leaf for all 14 of pipe 0: ``starve_pick[9]/QN`` where
synthesis has ``close_valid/QN``. Pipe 1's cones are equal. The path is::

  starve_pick[9] QN (eco__00991_) > load_slew6981 > net6972 > wire6980 > net6971 > eco_56923/B > ... > starve_count[0]/D

In the base database, ``net6971`` is a buffered copy of ``close_valid``'s QN on the scan link to
``u_pipe0.u_scanner.read_pending_row[1]``. The plan stitches the new flops after ``close_valid`` and
moves that buffer chain's input to the last new flop (``move load_slew6981 A eco__00991_``), while
its step that taps the nearest repair buffer of a reused net gave ``eco_56923``'s input B the same
chain (``connect eco_56923 B net6971``). With that one pin put back on ``_00313_``, a SAT proof of
the 28 next-state functions against the ECO netlist succeeds, and a random simulation of 4,096
patterns had shown the fault only once. Pipe 1's link after ``close_valid`` has no buffer, so it
had nothing to tap.

``scripts/eco_patch.py`` now skips a buffer that the stitching moves, with everything behind it. On
r23's inputs its plan then differs in that one connection. Its own ABC check runs on the patched
synthesis netlist before nets are mapped onto the database, taps and scan moves, so it could not
see the fault. It now also replays the plan on the database dump and proves the result equal to the
ECO netlist at every register, clock gate and macro input and output port, with scan enable low
(26,678 pins, about 25 s). On r23's inputs that check passes on the mended plan and fails at the
14 pipe 0 registers with the tap fix taken out. Scan chains are outside it, and the repair that
``flow/eco_patch.tcl`` makes after the edits is not replayed.

Each failure stands in ``signoff/pending`` with its figure and cause. The run was not repeated with
those rows, so its verdict stays FAIL.
