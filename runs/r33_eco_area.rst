ECO area within the utilization band
====================================

Run ``r33`` builds the ECO revision ``trp_eco`` again on the routed base database of ``r21``, as one
``make signoff`` from a clean checkout of commit ``efbc9d1`` (sign-off run ``s21``). The ECO RTL,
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

The remaining 0.056 point comes from base cells. After the patch is placed, repaired and routed
globally, the stage lists every existing combinational cell outside the clock network and off the
patch's nets whose output has at least 100 ps of setup slack on placement wires, together with the
smaller masters of the same function and Vt. It takes the largest saving first. A smaller master
is kept only if the cell's output keeps 80 ps of setup, no pin of its nets falls below 10 ps of hold
(or below its own slack, if that was less), its load pins stay under 200 ps of slew, and no pin
gains a capacitance violation. The stage stops at 52.49%, 0.01 point under the band's edge, since
no later stage adds cell area::

  ECO patch: 9281 base cells could take a smaller size, utilization 52.5463%
  ECO patch: 140 base cells take a smaller size, utilization 52.4898% (target 52.49%)
  ECO patch: 323 nets of downsized cells are left to the route stage's global route

=====================================  =====  ==========================================
Masters                                Cells  Where
=====================================  =====  ==========================================
``BUFx24``, ``BUFx16f``, ``BUFx12f``,   101    slew, wire and placement buffers of the
``BUFx12``, ``BUFx10``, ``BUFx8``,             base's repairs, 27 of them with over 4 ns of
``BUFx6f`` to a smaller buffer                 setup slack
``AOI211x1``, ``AOI221x1`` to ``xp5``   21
``NAND3x1``, ``NOR3x1`` to ``xp33``     16
``INVx8`` to ``INVx4`` or ``INVx3``     2
=====================================  =====  ==========================================

The list is ``5_5_patch_downsized.txt`` in the stage's reports, and the moved and resized report
names each cell with both masters.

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

======  ===========  ==================================================================
Round   Nets routed  Markers left on nets routed in the round
======  ===========  ==================================================================
1       997          431 (390 of the 532 markers in all lie at new cells, 6 at downsized ones)
2       1,849        1
3       18           0
======  ===========  ==================================================================

The third round took the 18 nets at the single M2 short of the second (``_00622_`` and ``net6521``)
and routed them clean, although its passes read 189 to 53 markers on the way. Every marker that
the router still reports lies on a supply or clock wire that it did not route (53), as after the
base's own route, and sign-off's routing check reads the layout afresh.

Results
-------

@@RESULTS@@
