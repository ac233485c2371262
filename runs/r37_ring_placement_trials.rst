Ring-side placement trials
==========================

Runs ``r37``, ``r38`` and ``r39`` try to place the event counters, their hold register, the
ring-side copy and the ring node by a floorplan script, so that the two pipes become mirror images
and the ring-side cells leave pipe 1's half (``r36``). Each is judged at placement and global
route against ``r21``, on the bar set for the change: no worse than ``r21`` on setup at SS, hold,
overflow and wire length, with pipe 1's figures coming to pipe 0's. None stands, so ``r21`` stays
the layout of both revisions, and the specification's floorplan section now describes it as it is.

All three ran in work folders of their own, from the synthesized netlist and floorplan of ``r21``,
with the flow's eight threads, and changed nothing but the placement stage. Synthesis did not run:
its stage hash matched, and ``1_2_yosys.v`` and ``1_synth.odb`` are the files of ``s24``'s clone,
equal byte for byte (MD5 compared in ``r39``'s folder). The floorplan stage ran again, since its
stage hash names the folder, and wrote a ``2_floorplan.odb`` equal byte for byte to ``s24``'s.
RTL, testbench, constraints, synthesis, outline, macros, pins,
power grid and clock-tree settings are those of release 1.1. The scripts of ``r39`` are at commit
``ca32da8`` (``flow/ring_groups.tcl``, ``flow/ring_place.tcl``, ``flow/ring_release.tcl``, their
hooks in ``flow/config.mk`` and the ring-side section of ``scripts/check_floorplan.tcl``); the
stage hash of ``r39``'s placement equals that of these files. The commit after it takes them out of
the flow again and keeps the query in ``scripts/ring_groups.tcl``. Those of ``r37`` and ``r38``
differed only in the boxes and the placement procedure described below, and were not committed. The figures come from the flow's logs and
reports and from ``scripts/ring_report.tcl`` (``r36``), with the same settings as for ``r21``.

The global placer's fences
--------------------------

The first attempt of ``r37`` gave the placer fences: a region with a group for each box
(``dbRegion`` and ``dbGroup``). The placer accepts them but counts the macros of the whole core as
fixed area in each region, reports a free area below zero (``GPL-0019 Utilization: -3.009 %``)
and stops with ``GPL-0305`` (step length not a number). The placer's fences cannot serve this
floorplan, so every trial places the region cells itself and fixes them for the placer. A second
attempt of ``r37`` spread the cells by their rank in x and in y independently; cells came to lie on
top of each other, the placement stalled at an overflow of 0.10 while its wire length grew to six
times the normal, and stopped with ``GPL-0305`` again. Dealing the cells to rows fixed that.
Neither attempt left a placement; they are counted within ``r37``.

r37: the gaps beside the queue macros
-------------------------------------

Pipe 0's counters with its halves of the hold register and the copy in the gap between pipe 0's
tag row and queue macro at the north edge, pipe 1's and the ring node in the mirror-image gap at
the south edge, each box as high as its cells need at 45%: north 155.250-182.628 x
141.210-173.880 um, south 155.250-182.628 x 2.160-36.450 um (die coordinates). After the flow's
global placement the cells of each box were dealt to its rows in their order in y and spread along
each row in their order in x, fixed, and the flow's global placement ran again for every other
cell around them.

.. image:: r37_placed.png
   :width: 600

The picture (placed database, drawn by ``scripts/layout_picture.sh``) shows the two pipes as
mirror images, with the ring-side cells in the two corners. The wire does not stand it: the ring
node reads the copy through a pipe select that pairs copy bit k of pipe 0 with copy bit k of
pipe 1 (``rtl/trp_ring_node.sv``), so pipe 0's 224 copy bits cross the whole block from the north
gap to the south. Half-perimeter wire on the placed database is 367,222 um against 332,233 um for
``r21`` (26,350 against 14,571 um on the ring-side nets, 340,872 against 317,662 um on the rest),
and the second global placement ended at 293,453 um against the first's 252,870 um.

r38: two boxes about the center line, spread
--------------------------------------------

So that the 448 bits meet at the pipe select where they are, the counters, hold register and copy
go into two boxes that meet on the horizontal center line, pipe 0's north of it and pipe 1's south,
from the west end of the tag rows, where ``r21``'s placement left the band between the two
scanners free (``r36``): north 17.172-76.086 x 88.020-103.140 um, south its mirror image. The ring
node's registers go in a box at the south edge between pipe 1's tag row and queue macro,
155.250-182.628 x 2.160-4.050 um. The cells were spread and the rest placed again as in ``r37``.

Half-perimeter wire on the placed database was 355,673 um (32,712 on the ring-side nets, 322,961
on the rest), 7% over ``r21``: the spread stretched each group's own nets, and the second global
placement again left the rest longer. The run was stopped in its clock tree stage and not routed.
Per pipe at placement (ideal clocks): scanner to bin table setup +122.9 and +125.6 ps, bin table
loop +184.2 and +138.6 ps (pipe 0, pipe 1).

r39: the same boxes, registers in bit slices
--------------------------------------------

The boxes of ``r38`` (north 17.172-77.274 x 88.020-103.140 um, both sized for the larger half),
with one global placement only. Before it, every register of the center boxes is fixed in a
bit-sliced datapath: bit j of every word in column j from the west end, and the rows running
outward from the center line in the order that the data flows backward, the seven copy words next
to the line, where the pipe select pairs the two pipes' copy bits across it, then the seven hold
words, then the seven counter words, each one row of 32 bits along its incrementer. The 21
register rows lie evenly over the 56 rows of each box. The ring node's 61 registers are fixed in
their box in order of the ring pins they connect to. The incrementers, load multiplexers and
selects are left to the placer, which put all of them in the boxes. After the global placement the
registers are set free for legalization.

.. image:: r39_placed.png
   :width: 600

The picture (placed database, drawn by ``scripts/layout_picture.sh``) shows the two pipes as
near mirror images, with the ring-side block between the two scanners at the west and the ring
node at the south edge; pipe 1's bin table no longer wraps around a block.

========================================  ==========  ==========  ==========
Figure                                    r21         r37         r39
========================================  ==========  ==========  ==========
Placement, half-perimeter wire, all nets  332,233 um  367,222 um  336,626 um
Placement, ring-side nets                 14,571 um   26,350 um   16,161 um
Placement, other nets                     317,662 um  340,872 um  320,465 um
Global route, wire                        467,478 um  503,893 um  470,220 um
Global route, overflow                    0           0           0
Global route, worst setup (flow)          +8.04 ps    +3.35 ps    +12.74 ps
Global route, worst hold (flow)           +8.93 ps    +9.00 ps    +9.00 ps
Hold buffers at the global route          877         408         765
========================================  ==========  ==========  ==========

Per pipe at the global route, parasitics estimated from placement with clocks propagated, slow
corner for setup and fast for hold (``scripts/ring_report.tcl``), pipe 0 / pipe 1:

=========================================  ====================  ====================  ====================
Figure                                     r21                   r37                   r39
=========================================  ====================  ====================  ====================
Scanner to bin table, setup SS             +63.1 / +77.7         +46.8 / +75.3         +64.1 / +102.7
Bin table loop, setup SS                   +136.1 / +143.3       +129.7 / +136.7       +137.0 / +168.8
Scanner to bin table, hold FF              +31.5 / +19.7         +13.7 / +14.5         +15.2 / +24.6
Bin table loop, hold FF                    +6.9 / +3.7           +7.1 / +2.6           +6.5 / +7.4
Scanner to bin table nets, half perimeter  1,373.8 / 1,353.5 um  1,344.7 / 1,345.2 um  1,363.4 / 1,466.4 um
=========================================  ====================  ====================  ====================

Why none stands
---------------

* ``r37`` loses 7.8% of wire at the global route and 4.7 ps of setup, for the reason above.
* ``r38`` loses 7% of wire at placement and was stopped there.
* ``r39`` is better than ``r21`` on setup (+12.74 against +8.04 ps) and needs fewer hold buffers,
  with the same hold and no overflow, but its global route has 2,742 um (0.59%) more wire than
  ``r21``'s, and pipe 1's scanner to bin table nets are 8% longer than on ``r21``. Pipe 1's figures
  do not come to pipe 0's: pipe 1 was already ahead of pipe 0 on ``r21`` (``r36``), and on ``r39``
  it is further ahead (+38.6 ps on the scanner to bin table paths against +14.6 ps), while pipe 0
  stays where it was. The difference between the pipes comes from the clock tree, not from the
  ring-side cells. So ``r39`` misses the bar on wire length and on the pipes' figures, by small
  margins, and is not taken.

After the judgement ``r39``'s global-routed database was routed in detail, for information only, by
the flow's route stage run from a work tree of commit ``ca32da8``: 381,234 um of wire and 498,583
vias with no violation left after the third optimization pass, in 30 minutes and 23.4 GB, against
``r21``'s 377,896 um and 500,322 vias. The routed wire is 0.88% longer, so the judgement stands.

What was not run: no trial was signed off, given the hold ECO or the ECO revision; ``r37`` and
``r38`` were not routed in detail, and ``r38`` has no global route. The floorplan check's new section (ring-side boxes held, mirror images) passed
on ``r39``'s placed database and failed, as it should, on ``r21``'s (no box on the block, two
failures) and on a copy of ``r39``'s in which one counter register was moved 100 um east and the
south box record 2.7 um down (four failures: the moved register outside its box, the south box off
its place, 162 south cells outside the shifted box, the boxes no longer mirror images).
