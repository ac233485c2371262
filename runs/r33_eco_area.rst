ECO area within the utilization band
====================================

Run ``r33`` builds the ECO revision ``trp_eco`` again on the routed base database of ``r21``. A clean
clone of commit ``efbc9d1`` ran ``make signoff`` (sign-off run ``s21``), which rebuilt and signed off
the base and built a first version of the ECO layout. The ECO half then ran again in the same clone
at commit ``0d4e59a`` and built ``r33`` (sign-off run ``s22``). The ECO RTL,
testbench, models and limits are those of release 1.0, and the patch enters the base at the same
nets as in ``r32``. Two things changed in the patch stage: the patch is mapped with the kit's
small-drive cells as well, and the stage takes the area that the band still lacks from base cells
with ample slack, which it downsizes and lists.

Cause
-----

``r32`` routed at 52.568% against the band's upper edge of 52.5%. The core is 36,878 um2, so the
base's 52.434% leaves 24.3 um2, and the patch took 48.2 um2.

The patch cannot shrink to that room. Each pipe's copy needs 14 registers (5.1 um2 as ``SDFHx1``)
and the oldest-of-ten choice over the age matrix, 90 pairwise terms that no base net computes. At
two terms a gate and the smallest AOI cell, that choice alone is about 45 gates a pipe, and the
count, the pick's load, the five replaced signals and the polarity of the base nets bring a copy to
about 150 gates. Two copies then need about 30 um2 before any repair. Synthesis of pipe 0's copy
(``flow/eco_patch_synth.tcl``, before the scan swap, which adds 1.0 um2) gave:

==========================================================  =====  ========
Mapping of pipe 0's copy                                    Cells  Area um2
==========================================================  =====  ========
Flow's cells (``*xp*`` and ``*x1p*`` left out), delay map    199    21.77
Kit's small-drive cells allowed, delay map                   190    17.48
Small-drive cells, ABC ``strash; dch -f; map -a``            192    16.69
Small-drive cells, ABC ``&dch -f; &nf -a``                   188    17.29
Small-drive cells, ABC ``ifraig; scorr; dc2; &nf``           189    17.19
==========================================================  =====  ========

The stage now maps the patch with the small-drive cells (``ECO_PATCH_DONT_USE`` in
``scripts/Makefile.eco``) and keeps the delay map, since the area scripts saved under 5% and the
patch's paths end at the bin table's late next-state logic. The patch report of ``r33``::

  pipe        gates  registers  area um2
  u_pipe0       177         14     18.62
  u_pipe1       174         14     18.84
  copies         19          0      1.85

That is 39.3 um2 against 48.2, and after the repair of the new cells the stage read 52.546%.

Downsizing of base cells
------------------------

The remaining 0.051 point comes from base cells. After the patch is placed, repaired and routed
globally, the stage lists the existing combinational cells outside the clock network, off the
patch's nets and off every port's net, whose output has 100 to 900 ps of setup slack in the
functional mode, together with the smaller masters of the same function and Vt. More than 900 ps
marks a net that is constant in that mode, such as the scan enable tree. It takes the largest saving
first. A smaller master is kept only if the cell's output keeps 80 ps of setup, no pin of its nets
falls below 10 ps of hold (or below its own slack, if that was less), its load pins stay under
240 ps of slew (three quarters of the limit), and no pin gains a capacitance violation. The base
nets are timed on the base's routed parasitics. The stage stops at 52.495%, since no later stage
adds cell area::

  ECO patch: before the downsizing, base nets on their routed parasitics, setup 6.84 ps at slow, hold -7.20 ps at fast
  ECO patch: 8653 base cells could take a smaller size, utilization 52.5463%
  ECO patch: 237 base cells take a smaller size, utilization 52.4949% (target 52.495%)
  ECO patch: after the downsizing, base nets on their routed parasitics, setup 6.84 ps at slow, hold -7.20 ps at fast
  ECO patch: 651 nets of downsized cells are left to the route stage's global route

The block's worst slacks do not move. The negative hold figure is that of this session's mix of
routed parasitics for base nets and placement wires for the patch's, and it is the same before the
downsizing. The list is ``5_5_patch_downsized.txt`` in the stage's reports, and the moved and
resized report names each cell with both masters.

=========================================================  =====
Masters                                                    Cells
=========================================================  =====
``BUFx6f`` to ``BUFx5``, ``BUFx4``, ``BUFx3`` or ``BUFx2``  74
``BUFx16f``, ``BUFx12f``, ``BUFx12``, ``BUFx10`` to a       27
smaller buffer (slew, wire and placement buffers of the
base's repairs)
``OAI22x1`` to ``OAI22xp33`` or ``OAI22xp5``                85
``AOI211x1``, ``AOI221x1``, ``AOI22x1`` to ``xp5`` or       29
``xp33``
``NAND3x1``, ``NOR3x1`` to ``xp33``                         19
``INVx8``, ``NAND2x2`` to a smaller size                    3
=========================================================  =====

The first clean run of this change (commit ``efbc9d1``) timed the candidates on placement wires,
with a 200 ps slew bound, no slack ceiling and port nets allowed. It downsized 140 cells, 101 of them
buffers of the base's repairs, and sign-off failed on slew::

  fail slew/func/SS: 12 pins over; worst u_pipe1.u_scanner.u_fifo.gen_position[2].u_gate.u_icg_clone6/SE 0.3266 ns (at most 0.32)

``load_slew8922``, a ``BUFx24`` of the scan enable tree with 5.2 ns of slack in the functional mode,
had become a ``BUFx2`` that drives 37 clock-gate enables, whose routed slew was 327 ps where
placement wires read under 200 ps. ``max_cap6936``, a ``BUFx24`` that drives ``scan_out[0]``, had
become a ``BUFx2``, and the FF view no longer bounded flat timing at that port
(``check_views.py``: ``scan_out[0] cell_fall at 3.0 fF: 296.31, not between 0 and the FF view's
290.57``). The rest of that run passed: utilization 52.490%, setup +16.6 ps at SS, hold +5.62 ps at
FF, every own check, and a wire comparison with one base net of no known reason. It also exceeded
the goal on nets routed again (2,138 against at most 2,000). The bounds above follow from it.

The incremental global route takes wires
----------------------------------------

The first version of this run downsized the cells before the incremental global route ended. The
route stage then found 90 base nets without wires that no edit had touched, all nets of cells that
the downsizing had tried at a smaller size and given their first master back. A test on the base
database showed the cause: a cell swapped to another master and back inside the incremental window
keeps its wires until ``global_route -end_incremental``, which then takes the wires of all its nets
and gives them no guides::

  T a mid _00719_:1:0 _31888_:1:0 ... _12684_:1:0      (net:has wire:guides)
  T a end _00719_:0:0 _31888_:0:0 ... _12684_:0:0

A plain ``swapMaster`` outside the window keeps every wire. The downsizing now runs after the window
has closed, on placement wires, and takes the wires of its own cells' nets only. The route stage's
first round routes every net without wires globally in a session of its own, since the global
router routes only such nets (the 323 nets of the downsized cells and, again, the patch's own).

Route
-----

======  ===========  =============================================  ===========================
Round   Nets routed  Markers left on nets routed in the round       First run (``efbc9d1``)
======  ===========  =============================================  ===========================
1       1,323        386 (and 93 on wires kept from before)          997 nets, 431 markers
2       1,967        5                                              1,849 nets, 1 marker
3       81           0 (its passes read 602 down to 55)              18 nets, 0 markers
======  ===========  =============================================  ===========================

In the first run, 390 of the first round's 532 markers lay within 0.3 um of a new cell and 6 of a
downsized one. The 55 markers that the router still reports after the third round lie on supply and
clock wires that it did not route, and sign-off's routing check, which reads the layout afresh,
passes.

Results
-------

Sign-off run ``s22`` on ``r33`` (the ECO half of ``make signoff`` in the clean clone of ``s21``,
at commit ``0d4e59a``):

==========================================  =======================  =======================
Figure                                      ``r32`` (``s19``)        ``r33`` (``s22``)
==========================================  =======================  =======================
New gates, pipe 0 / pipe 1 / copied         186 / 194 / 19           177 / 174 / 19
Patch area                                  48.2 um2                 39.3 um2
Base cells downsized for area               0                        237
Cells swapped to SLVT after the route       66 (63 existing)         104 (102 existing)
Sign-off ``cells_resized``                  63                       339
Sign-off ``nets_rerouted``                  1,902                    2,541 (at most 2,000)
Setup at SS / FF                            +6.4 / +205.2 ps         +19.4 / +205.9 ps
Hold at SS / FF                             +24.2 / +5.63 ps         +24.8 / +5.60 ps
Utilization                                 52.568%                  52.495%
Electrical (slew, capacitance)              pass                     4 pins over
Wire comparison, base nets without reason   6                        5
Verdict                                     SIGNOFF OPEN             SIGNOFF FAIL
==========================================  =======================  =======================

The own checks pass (scan shift through every chain, four-state outputs after reset, layout
targets, SLVT share 9.29%, insertion 302.3 ps and skew 68.9 ps), the views of ``trp_eco`` pass
``check_views.py``, and ``make eco-clock-report`` finds no leaf arrival that moves by more than
+8.0 ps. Sign-off's failures::

  fail slew/func/SS: 3 pins over; worst eco_starve0__190_/A 0.3469 ns (at most 0.32)
  fail capacitance/func/FF: 1 pins over; worst _50002_/Y 24.47 fF (at most 23.04)
  fail nets_rerouted: 2541 (at most 2000)

The slew is on the three loads of ``eco_starve0__300_``, a ``NOR5xp2`` of the patch, which has no
larger size. The patch stage's design repair judged it on placement wires and passed it. The
capacitance is on ``_50002_``, a ``NAND2x2`` that the downsizing made a ``NAND2x1p5``: on the base's
parasitics its 21-load net was under the limit, and the net grew when it was routed again. Both
need a margin on the patch stage's side.

A further patch stage was run in the working build (not committed) with ``repair_design
-slew_margin 25 -cap_margin 25`` on the patch's nets and with every cell that drives more than eight
pins kept at its size. The tighter repair made the patch larger (52.5505% before the downsizing,
against 52.5463%), and the fanout bound left smaller savings, so 342 cells had to be downsized,
which with about 100 swaps to SLVT after the route would exceed the goal of 399 resized cells. The
stage's own report after the downsizing also read -352.72 ps of setup at SS on the mixed
parasitics, which was not traced. The run was stopped before routing::

  ECO patch: 8133 base cells could take a smaller size, utilization 52.5505%
  ECO patch: 342 base cells take a smaller size, utilization 52.4949% (target 52.495%)
  ECO patch: after the downsizing, base nets on their routed parasitics, setup -352.72 ps at slow, hold -7.20 ps at fast

A second uncommitted patch stage kept the weak five-input cells (``NOR5xp2``, ``NAND5xp2``) out of
the patch's mapping instead, and kept at its size every cell that drives more than 16 pins. The
patch stage's repair then grew the patch to 52.5585%, 362 cells had to be downsized, and the same
-352.72 ps appeared after the downsizing (and -57.63 ps before it). This run was stopped before
routing too::

  ECO patch: before the downsizing, base nets on their routed parasitics, setup -57.63 ps at slow, hold -7.20 ps at fast
  ECO patch: 362 base cells take a smaller size, utilization 52.4949% (target 52.495%)
  ECO patch: after the downsizing, base nets on their routed parasitics, setup -352.72 ps at slow, hold -7.20 ps at fast

Two ways remain that touch few cells and were not run: a stronger cell or a buffer on the one
``NOR5xp2`` net after the route, and a capacitance bound of three quarters of the limit on a
downsized cell's own output. The -352.72 ps of the two stopped runs was not traced, and a committed
change to the downsizing needs it explained first.

The routed count rises by the 651 nets of the downsized cells. The goal of 2,000 was set from
``r32``, which downsized nothing, and it stays as a listed miss.

Not run on ``r33``: ``signoff run --release`` (the run fails, so a release run would too), and a
second ``make signoff`` from a fresh clone at ``0d4e59a``. The base half of ``s21`` ran at
``efbc9d1``, whose base stages are the same.

