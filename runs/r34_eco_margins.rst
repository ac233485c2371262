ECO with electrical margins and fewer swaps
===========================================

Run ``r34`` builds the ECO revision ``trp_eco`` again on the routed base database of ``r21``, in a
fresh clone of this repository. ``make final`` built the base at commit ``052717f``, whose base
stages are those of release 1.0, and ``make signoff`` then ran in the same clone at commit
``8737ed5`` (sign-off run ``s24``). The ECO RTL, testbench, models and limits are those of
release 1.0, and the patch enters the base at the same nets as in ``r32`` and ``r33``. The changes
answer the two electrical misses of ``r33`` and the number of base cells that its setup swaps
changed.

Causes
------

Slew. In ``r33`` the three loads of ``eco_starve0__300_``, a ``NOR5xp2`` of the patch, read
346.9 ps at SS against 320 ps. The patch stage's design repair had judged the net on placement
wires, which read a patch net's slew low, and ``NOR5xp2`` has no larger size.

Capacitance. ``_50002_``, a ``NAND2x2`` that the downsizing made a ``NAND2x1p5``, drove 24.47 fF
at FF against 23.04 fF. A query of the base's routed parasitics in a session of its own
(``report_check_types -max_capacitance -net``) reads the net at 23.29 fF at FF and 20.26 fF at SS,
so the smaller size was over its FF limit even on the base's wires. The stage's test, no increase
of the block's count of capacitance violations, did not see it, and the net grew once it was
routed again.

The untraced -352.72 ps. Both stopped patch stages of ``r33`` read -352.72 ps of setup after the
downsizing. The first patch stage of this change read it again, printed the worst path after a
full timing update (``sta::find_timing -full_update``), and read +12.58 ps, with the worst path
ending at ``u_pipe0.u_bin_table.age_order[9]``. The figure was the timer's incremental worst slack
after the downsizing's trial swaps, not a path of the design. Every slack report of the stage now times
afresh, and the stage checks the output slack of each downsized cell after the full update.

SLVT swaps. The setup stage of ``r33`` swapped every LVT cell on every path under 5 ps to SLVT:
97 cells in its first pass, which took setup from -31.68 ps to +4.98 ps, and 7 more in the second.
102 of the 104 were existing cells, each a change against the bound of 399 resized cells.

Changes
-------

``flow/eco_patch.tcl``:

* The patch's design repair on placement parasitics works to three quarters of the slew and
  capacitance limits (``repair_design -slew_margin 25 -cap_margin 25``).
* On the global route, a new cell whose loads see more than 200 ps at SS takes the smallest larger
  size of its function that brings them under 200 ps, and a cell with no larger size gets a
  ``BUFx4f`` beside it that drives its loads. The nets of each new cell that changed or moved lose
  their guides, so that the route stage's first round routes them globally.
* A downsized cell's driver must keep a quarter of its capacitance limit at both corners on each
  of the cell's nets, read from the timer's capacitance check of the net, and the loads of its
  input nets must be under 240 ps. A report of that check that cannot be read stops the stage.
* Slack reports time afresh, and the stage lists its new instances for the setup stage.

``flow/eco_setup.tcl``: each pass swaps one cell on each late path, the one with the largest delay
on it, or a cell of the patch if one has at least half that delay, and never a cell whose output
holds by less than 25 ps. Only if 30 such passes leave a late path are all LVT cells of the late
paths swapped, as before. Run on ``r33``'s routed database in a scratch folder, the stage took
setup from -31.68 ps to +10.04 ps with 9 swaps, 5 of them existing cells::

  Setup ECO: routed, setup -31.68 ps at slow, hold 5.60 ps at fast
  Setup ECO: pass 1, 1 cells to SLVT, setup -21.44 ps at slow, hold 5.60 ps at fast
  ...
  Setup ECO: pass 6, 1 cells to SLVT, setup 10.04 ps at slow, hold 5.60 ps at fast
  Setup ECO: 9 cells swapped to SLVT, 5 of them existing cells

Its first version read the paths' points while it queried hold slack, and crashed in
``getProperty`` once a hold query had started a search. It now reads every late path before any
hold query.

``scripts/wire_compare.py``: a base net that kept every entry of its wire and gained only patch
rectangles, each within 10 um of a cell that the ECO added or resized (a twin of another threshold
voltage does not count, since the swaps come after the route), is put down to the detailed
router's patches in the windows where it routed. Run again on ``r33``, the five base nets of
``s22`` without a reason are such nets, 1.4 to 6.2 um from a downsized cell, and the comparison
passes. Given only the downsized and the patch's nets as reasons, it fails with 1,197 nets without
one. The reason rests on where the rectangles lie, not on a line of the router's log.

Patch stage
-----------

::

  ECO patch: 13 slow patch nets strengthened (3 buffers), 97 nets of changed or moved new cells are left to the route stage's global route
  ECO patch: before the downsizing, base nets on their routed parasitics, setup 6.90 ps at slow, hold -7.20 ps at fast
  ECO patch: 8710 base cells could take a smaller size, utilization 52.5526%
  ECO patch: 302 base cells take a smaller size, utilization 52.4950% (target 52.495%)
  ECO patch: 25 candidates kept their size for the capacitance or slew of an input net
  ECO patch: after the downsizing, base nets on their routed parasitics, setup 12.58 ps at slow, hold -7.20 ps at fast
  ECO patch: 0 downsized cells under 80 ps of setup at their output, worst 84.60 ps

Ten of the 13 slow patch nets took a larger driver (for example ``eco_starve1__164_``, a
``NOR4xp25`` whose single load 23 um away read 246.0 ps, now a ``NOR4xp75`` at 101.7 ps), and
three cells without a larger size got a buffer. The margins made the patch larger (52.5526% before
the downsizing, against 52.5463% in ``r33``), so 302 base cells were downsized, against 237.

Route
-----

======  ===========  ===============================================================
Round   Nets routed  Markers left
======  ===========  ===============================================================
1       1,506        355 on nets routed in the round, 91 on wires kept from before
2       1,922        1
3       21           none on nets routed in the round, 52 on wires that it did not route
======  ===========  ===============================================================

The first round routed the 913 nets that the patch stage left without guides (the downsized
cells' and the strengthened patch cells' nets) globally, then every net without wires in detail.
The third round stopped twice on a pin without access (DRT-1231, on the scan enable pins of
``u_pipe1.u_bin_table.g_entry[9].g_slot[7].slot_q[13]`` and ``slot_q[19]``); each time the
recipe's next session routed the pin's net again as well (``net6782``, then ``net6785``), and the
fifth session, the third of round 3, ended clean. That session peaked at about 35 GB, against
about 22 GB for the earlier ones. The route took about 110 minutes in all.

The setup stage after the route::

  Setup ECO: routed, setup -34.42 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 1, 1 cells to SLVT, setup -21.57 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 2, 1 cells to SLVT, setup -10.89 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 3, 1 cells to SLVT, setup -8.02 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 4, 1 cells to SLVT, setup 5.92 ps at slow, hold 5.49 ps at fast
  Setup ECO: 4 cells swapped to SLVT, 1 of them existing cells

The swapped cells are three of the patch (``eco_starve0__225_``, ``__224_``, ``__254_``) and the
base's ``_53224_``, an ``AOI221x1`` on the close path.

Results
-------

Sign-off run ``s24`` on ``r34`` (``make signoff`` in the fresh clone at commit ``8737ed5``):

==========================================  =======================  =======================
Figure                                      ``r33`` (``s22``)        ``r34`` (``s24``)
==========================================  =======================  =======================
Patch gates and flops, before repair        370 and 28, 39.3 um2     370 and 28, 39.3 um2
Utilization before the downsizing           52.5463%                 52.5526%
Base cells downsized for area               237                      302
Cells swapped to SLVT after the route       104 (102 existing)       4 (1 existing)
Sign-off ``cells_resized``                  339                      303
Sign-off ``cells_added``                    419                      437
Sign-off ``nets_rerouted``                  2,541 (at most 2,000)    2,682 (at most 2,000)
Setup at SS / FF                            +19.4 / +205.9 ps        +5.9 / +205.1 ps
Hold at SS / FF                             +24.8 / +5.60 ps         +25.2 / +5.49 ps
Utilization                                 52.495%                  52.495%
Electrical (slew, capacitance)              4 pins over              pass
Wire comparison, base nets without reason   5                        0 (7 with router patches only)
Own checks                                  pass                     pass
==========================================  =======================  =======================

In ``s24`` the electrical check failed only on the pending list of that commit, which still held
``r33``'s slew and capacitance rows::

  fail pending/slew/*/SS: nothing fails under the pending row trp_eco:electrical:slew/*/SS: remove the row
  fail pending/capacitance/*/FF: nothing fails under the pending row trp_eco:electrical:capacitance/*/FF: remove the row
  fail nets_rerouted: 2682 (at most 2000) [open: ...]

``make eco-wires`` lists seven base nets that kept their wires and gained only patch rectangles,
0.2 to 3.8 um from an added or resized cell: ``_04131_``, ``_05203_``, ``_21062_``, ``_24749_``,
``_28534_``, ``_31400_`` and the clock net ``clknet_5_19_0_gpu_clk``. The clock tree's cells and
connections are unchanged (sign-off's ``[frozen]`` check of the clock tree passes), but that clock
net's wire differs from the base's by one rectangle. The reason for all seven rests on where the
rectangles lie, not on a line of the router's log.

Commit ``561f78a`` drops those rows and the wire-comparison row, and keeps ``nets_rerouted`` open.
The own checks pass on ``r34`` (scan shift through all eight chains, no unknown output after
reset, SLVT share 9.10%, insertion 302.2 ps and skew 68.7 ps), the views of ``trp_eco`` pass
``check_views.py``, and ``make eco-clock-report`` finds no leaf arrival that moves by more than
+9.2 ps (``balance_171_net7149``, from one sink to four), with ``warp0_valid`` and ``warp1_valid``
at 102.0 and 138.9 ps of setup slack, against 103.9 and 136.1 ps before.

The routed count rises with the downsized cells' nets (808, against 651 in ``r33``). The goal of
2,000 was set from ``r32``, which downsized nothing, and it stays open. Bringing it under would
need fewer base nets taken up at markers (1,159), for instance by taking up only the nets of a
marker and not those of every cell within 0.5 um of one, which was not run.
