ECO layout with a full route
============================

Run ``r23``: ``make eco-patch eco-route eco-final`` for the ECO revision ``trp_eco`` on the routed
database of ``r21``. The functional patch is the one of ``r22`` (2,004 gates, 28 registers, 921
cells removed, equal to the ECO netlist at all 25,441 endpoints). What changed is how it is placed
and routed.

Full route instead of an incremental one
----------------------------------------

The incremental route of ``r22`` kept every base wire and routed only the 3,423 changed nets. It
ended at 330 to 475 markers in each run, mostly new nets shorted against base nets that the router
would not move without guides. The stage now destroys every signal wire after the patch is placed,
gives the whole block a fresh global route, and hands it to the flow's own detailed route
(``do-5_2_route``), fill and hold ECO, the same steps that finish the base revision. Cells, pins,
the macros and the clock tree's cells stay where they are, so only the wires differ from the base.

The first try (patch placed as in ``r22``) met 20,016 markers in the first pass, against 15,280 in
the base route, and was still at 151 to 759 markers from the 10th to the 18th pass, when it was
stopped. The markers of the 10th pass lay in two spots::

  (145-155, 105-115) um   374 markers, pipe 0's close select
  (150-155,  70-75)  um    50 markers, pipe 1's close select

Each new cell starts at the centroid of its placed pins, and the fanout of the age order drew about
800 of them into two 10 um windows beside pipe 0's close select. Legalized there, they filled the
free rows::

  window (um)   cell area in 100 um2   new cells   pins
  150,110       83.3                   476         4,014
  160,110       71.9                   334         3,357
  typical       58                     0           1,600

Two sites of padding on each new cell brought the worst window to 72.8% and cost 15 ps of setup
on the global route, and was not routed. The stage now runs a global placement with every existing
cell locked, so that only the new cells move, towards a local density of 70%, and then legalizes
them as before. The worst window fell to 65.7% (3,375 pins), and setup on the global route stayed
at +14.6 ps (+17.6 ps unspread).

Hold on the patch
-----------------

The patch's pins read -18.6 ps of hold at FF on the global route, on the scan links into the new
registers (``u_pipe0.u_bin_table.starve_pick[8]/SI`` the worst). The resizer's hold repair stopped
on them with RSZ-3009, because the link's driver is a held scan flop. The stage now puts a
``BUFx2_ASAP7_75t_L`` before each patch pin under 9 ps of hold with 60 ps of setup to spare, up to
three deep::

  ECO patch: hold pass 1, 9 delay buffers, patch pins setup 14.76 ps, hold -5.15 ps
  ECO patch: hold pass 2, 1 delay buffers, patch pins setup 14.76 ps, hold 5.01 ps
  ECO patch: hold pass 3, 1 delay buffers, patch pins setup 14.76 ps, hold 9.62 ps
  ECO patch: global route after the hold delays, setup 14.58 ps at slow, hold 3.14 ps at fast
  ECO patch: 2 existing instances moved (at most 400), 15 resized

The global placement follows the thread count, so the stage pins it at four. The database that
``make eco-patch`` wrote is byte for byte the one of the trial run that was routed.

Detailed route
--------------

The flow's detailed route of the spread patch went as the base route did::

  pass        0       1      2     3    4    5    6
  base r20    15,280  1,592  849   24   4    4    0
  r23         16,478  1,909  1,312 25   5    5    0

It took 1,975 s at 8 threads and peaked at 23.3 GB, against 2,026 s for the base.

Hold ECO
--------

The full route changed the base's wires, so hold at FF fell from +5.36 to +0.08 ps before the hold
ECO (on queue write-data pins and scan links of pipe 1's warp queue). The base flow's hold ECO
swapped three clock-gate copies to LVT and planned three delay buffers, before
``u_pipe1.u_warp_queue.u_ram.u_macro/wd_in[60]``, ``wd_in[170]`` and pipe 0's ``wd_in[216]``::

  Hold ECO: routed, setup 18.68 ps at slow, hold 0.08 ps at fast
  Hold ECO: after 3 swaps, setup 18.68 ps at slow, hold 2.14 ps at fast
  Hold ECO: after 3 delays, without their wires, setup 18.68 ps at slow, hold 5.12 ps at fast

The incremental route of the buffers stopped twice on DRT-1231:

* First on ``u_pipe0.u_bin_table.close_data[32]/D``, a pin that no routed net touched. The stage
  then destroyed the wires of every net on that flop and routed again in the same session, and that
  route wrote back only its own nets and dropped every other wire (47,173 nets without wires). The
  stage now writes the nets to ``5_5_eco_access.txt`` and stops, and the make recipe runs it again
  in a fresh session (up to three), which destroys their wires before the route.
* The fresh session then stopped on ``u_pipe1.u_bin_table.g_entry[9].g_slot[7].slot_q[13]/SE``,
  because one of the flop's nets was the scan enable net, which reaches that pin. The stage now
  takes only the net of the pin without access (here ``close_word[32]``).

The router passed the first pin only when that pin's net alone was routed again, and stopped on
the second in a fresh session too::

  [ERROR DRT-1231] Pin u_pipe1.u_bin_table.g_entry\[9\].g_slot\[7\].slot_q\[13\]$_DFF_P_/SE does not have access point

So the ECO revision now applies the three clock gate swaps alone, and its hold at FF stays at
+2.1 ps, under the 5 ps that the requirements ask to leave. The base revision keeps its delay
buffers, and its recipe gained the retry in a fresh session, which its own route never needed.

Stamps
------

The route of the spread patch, its fill and the hold ECO's first sessions ran outside make, in the
variant folders while ``flow/eco_route.tcl`` and the recipes were being mended. The stamps were then
written from the mended scripts without running the stages again. For synthesis and the patch
stage this is exact: ``make eco-patch`` wrote a database byte for byte equal to the routed one, and
the changed recipe lines touch neither. For the base revision's hold ECO it rests on its log, in
which no pin without access was met, so the new branch would not have run. ``make eco-final`` then
ran the flow's finishing steps. One ``make signoff`` from a clean checkout has not been run on these
scripts.

Result
------

``trp_eco`` has a routed, filled and finished layout (``6_final.odb``, ``6_final.gds``). Run s11
judges it.

======================================  =================================  ===================
Figure                                  r22 (last run)                     r23
======================================  =================================  ===================
Route                                   incremental, stopped at 661        full, 0 markers
                                        markers
Worst 10 um window, cell area           83.3%                              65.7%
Existing instances moved / resized      9 / 19                             2 / 15 (sign-off:
                                                                           2 moved, 18 resized)
Setup at SS, global route               +14.0 ps                           +14.6 ps
Hold at FF on the patch pins, GRT       +5.7 ps                            +9.6 ps (11 delays)
Setup at SS, routed (hold ECO report)   not run                            +18.7 ps
Hold at FF, routed                      not run                            +0.08 ps, +2.1 ps
                                                                           after 3 swaps
======================================  =================================  ===================

Not run
-------

The planned hold delay buffers of the ECO revision, a clean-checkout ``make signoff``, and the
ECO views.
