TRP release notes
=================

Release 1.4
-----------

Release 1.4 holds the design, flow and sign-off files of commit ``e2a6822``; the commits after it
in the release change documents alone. It mends two faults of the RTL that all three levels share,
and lays out every level again. All three are signed off in the working checkout: ``trp`` on layout ``r43`` (sign-off run
``s33``), ``trp_eco`` on ``r46`` (``s38``) and ``trp_1100`` on ``r44`` (``s37``). The hand-off views
of all three were written again and pass their check, and the integration notes give the figures
of ``r43`` and ``r44`` and their views.

What changed from 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The group stream kept pace with the interface's rule for a link stall only when the release did
  not lead into catch-up. When the bin table resumed with the scanner's group register and skid
  both full, the splitter could pop only two cycles after ``grp_ready`` rose, and ``ready`` fell a
  cycle late for catch-up: the last accepted beat took the macro port from the first catch-up read,
  the quad FIFO ran dry for one cycle, and the link missed a warp at t + L + 10 after a stall of L
  cycles. The scanner now also tells the transfer port of a pop in the next cycle when a full skid
  drains in this one and the head has one leader left (``rtl/trp_scanner.sv``).
* The control word crossed into ``gpu_clk`` as two independent synchronized bits, so a write from
  clear to freeze could show neither to the counters for a cycle, and a counter with an event then
  froze at 1. The ring node now steps the word that crosses one bit at a ``ring_clk`` edge, through
  a word that holds the counters as the old or the new word does (``rtl/trp_ring_node.sv``). The
  3-cycle figure holds; the interface states the two-step changes.
* Tests: ``+test=evict_backlog`` gains eight transfers with three link stalls released into
  catch-up, and a warp must be taken in every cycle after each but t + 2; ``tb/trp_control_tb.sv``
  (``make check-control-word``, run by ``make function``) drives the ring node, the synchronizer and
  one pipe's counters with one bit a ``gpu_clk`` cycle late; ``+test=ring`` also writes freeze then
  clear. Each new test failed on the RTL of 1.3 and passes now. No existing check changed.
* Layouts: ``r43`` (base), ``r45`` (ECO revision, its scripted stage on ``r43``) and ``r44``
  (speed grade), with the flow, constraints, outlines and limits of 1.3. The ECO patch script gained
  a join for a product that synthesis split over its readers' OR groups (pipe 1's entry 6 in
  ``r43``), and its stage restores the masters of cells that its repair sized before holding them
  again, and repairs without the split-load move. The grade's post-ECO stage gained a route repair
  for an M3 corner spacing that sign-off read (``s34``), and runs a script that stops on a pin
  without access again in a fresh session.
* The ECO revision gained a repair stage on its routed database (``make eco-repair``,
  ``flow/eco_repair_pick.tcl`` and ``flow/eco_repair.tcl``), because ``r45`` failed ``s36`` on two
  residues under a picosecond: hold at FF -0.504 ps on a new scan link in pipe 1, and four clock
  gate SE pins at 320.6 ps of slew at SS on one scan enable branch. The stage swaps the driver of
  each pin within 5 ps of the slew limit at SS to SLVT and puts a delay buffer before each endpoint
  that holds by less than 5 ps at FF, and routes only the delays' nets. On ``r45`` it swapped one
  buffer and added two delays (``r46``). ``make eco-wires`` also reads the nets that the stage
  routed, and gives a reason for a net that gained only patch rectangles beside a new wire of a net
  routed again, which the three nets that it could not explain on ``r45`` did.
* The floorplan check may list a miss of a level with its reason (``grade/floorplan_misses.txt``).
  The grade's placement of this RTL puts pipe 1's output stage registers 49.2 um west of the east
  edge, against the check's 45 um; ``warp1_valid`` meets timing with +85.1 ps at SS (``s35``), and
  the miss is listed until the grade is placed again.

Figures
~~~~~~~

================================  ======================  ======================  ======================
Sign-off figure                   ``trp`` r43 (s33)       ``trp_eco`` r46 (s38)   ``trp_1100`` r44 (s37)
================================  ======================  ======================  ======================
Verdict                           PASS, 28 checks         PASS, 29 checks         PASS, 28 checks
Setup at SS, FF                   +48.4, +219.9 ps        +28.6, +215.1 ps        +9.3, +151.0 ps
Hold at SS, FF                    +25.2, +5.92 ps         +24.8, +5.79 ps         +15.2, +5.68 ps
Utilization                       52.393%                 52.495%                 52.008%
Port skew                         28.7 ps                 28.4 ps                 26.9 ps
Clock-pin slew at TT              47.3 ps                 47.4 ps                 52.8 ps
Static drop                       0.73%                   0.73%                   1.06%
Placed cells, wire                44,457, 379,839 um      44,983, 386,400 um      44,909, 388,785 um
Workload power at TT              75.5 mW                 75.6 mW                 82.5 mW
================================  ======================  ======================  ======================

Against release 1.2's layouts, the base gains 27.1 ps of setup at SS (r21: +21.3 ps) and 0.56 ps
of hold at FF, and the grade loses 4.2 ps of setup at SS (r42: +13.5 ps) and gains 2.7 ps of hold
at FF. The ECO patch holds 364 gates and 28 registers (``r45``), and the ECO revision changes 125
existing cells' masters (123 downsized for area, two swapped to SLVT), moves and removes none, adds
526 cells and routes 1,508 nets again (``s38``, ``frozen``). The run records are
``runs/r43_base_repair_layout.rst``, ``runs/r44_grade_repair_layout.rst``,
``runs/r45_eco_repair_layout.rst`` and ``runs/r46_eco_post_route_repair.rst``.

The routed ECO revision ``r46``, drawn by ``make picture`` from its final database, with the new
cells in the colour of the unit whose logic they connect to:

.. image:: trp_eco_routed.png
   :width: 600

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run, in the working checkout at 8 threads: ``make function`` (sign-off lock, design, bench with 16
runs, coverage 99.7% of lines, mutants 30 of 30 and 20 of 20, and the control word bench), ``make
function-eco`` and ``make function-grade``, all passing; each new test on the RTL of 1.3, where it
failed; ``r43`` by ``make final`` with ``s33``, the own checks and ``make ring-report``; ``r44`` by
``make grade-final`` with ``s34``, ``s35`` after the first route repair and ``s37`` after the
second, and the own checks; ``r45`` by ``make eco-final`` with ``s36``; ``r46`` by ``make
eco-repair`` and ``make eco-final`` on ``r45`` with ``s38``, the own checks and ``make eco-wires``;
``make views`` for each level, each passing ``check_views.py``.

Release bars: ``signoff run signoff/LEVEL.toml --release`` on each level at commit ``e2a6822``
(documents aside), with its own output folder: ``s39`` on ``trp`` (SIGNOFF PASS, 29 checks),
``s40`` on ``trp_eco`` (SIGNOFF PASS, 30 checks) and ``s41`` on ``trp_1100`` (SIGNOFF PASS, 29
checks), each with its record check within the bounds of ``runs/signoff.csv``. ``.ci/run`` passed in a
fresh clone of ``09fe2b0`` in 1,369 s, with the grade's floorplan miss listed.

Not run: a rebuild of any level in a fresh clone (``make signoff``), so the figures above rest on
stage-by-stage builds. ``r46``'s synthesis, patch and route stamps were carried over from ``r45``
by hand when ``scripts/Makefile.eco`` gained the repair stage, which changes no command of those
stages but is an input of their hash. A fresh clone of ``09fe2b0`` in another folder, given a copy
of ``r43``'s results and stamps, then ran the ECO stages through the repair: its routed database
before and after the repair is byte for byte ``r45``'s and ``r46``'s. Its final stage and a
sign-off run on it were not run. The clone needed its base stamps by hand too, because each
stage's hash names the absolute path of the stamp before it. The hold view's example run with a top that holds only the
``trp`` instance was not repeated on the new views, and the integration notes keep its ``r21``
figures as such. The design review's statuses still cite the runs that checked them, most of them
on release 1.2's layouts.

Release 1.3
-----------

Release 1.3 is commit ``13d0d21``. It changes documents alone; the RTL, constraints, flow, layouts
and figures are those of release 1.2.

* Specification, Timing budget: the base's port budgets count from the mean clock arrival at the
  registers, as the constraints and sign-off count them, and the Ports table gives what is left in
  TRP from that reference. The column at 350 ps insertion, the 312 ps limit on the output stage's
  clock and the estimate of about 180 ps of hold delay on each input came from the ``gpu_clk`` pin
  as reference and are gone, with the sentences in Clocks and in the ECO revision's clock section
  that cited them. Budgets at 909 ps now refers to Timing budget for the reference.
* Interface, Warp stream of the ECO revision: a warp evicted while a pass window holds warps in the
  macro can also follow 18 cycles of ``warp{p}_valid`` low, and leaves the evictions counter
  uncertain by one where the group cycles are unknown.
* Interface, Order and pass acknowledge: the HSU may offer beat 0 of its next transfer in the cycle
  in which ``pass_ack`` is high.
* Interface, Tag transfer: ``xfer{p}_valid`` may fall again without a handshake.
* Interface, Resets: under ``ring_rst_n`` alone no frame is executed from the fourth ``ring_clk``
  edge after the pin falls, and a frame captured at an earlier edge may be.

What was run: nothing; no input of any build or check changed. Not changed: the design review's
case E5 still quotes its finding as written (``warp{p}_valid`` 40 ps short at 350 ps insertion),
which the ports now counted from the mean arrival no longer bear out.

Release 1.2
-----------

Release 1.2 is commit ``bfe8bb1``. It adds the speed grade ``trp_1100``, a third level beside
``trp`` and ``trp_eco``: the base revision's RTL and function, without the starvation rule, laid
out again for a part whose ``gpu_clk`` runs at 1.1 GHz (909 ps). It is signed off on layout
``r42`` (run ``s30``, pictured in ``doc/trp_1100_routed.png`` by ``make picture``). ``trp`` and
``trp_eco`` are those of release 1.1 (commit ``e1f419b``), with the same layouts and figures.

What the grade changes from the base, and why:

* Constraints: ``constraints/trp_1100_func.sdc`` and ``trp_1100_shift.sdc``, generated from the
  base's by ``scripts/grade_sdc.sh``. ``gpu_clk`` is 909 ps, and the bounds written as one
  ``gpu_clk`` period (the reset wires and the crossings) are 909 ps. The external delays stay in ps
  as the requirements give them, because the neighbours' clock-to-output and wires do not shrink
  with the period. CI fails if the committed files differ from what the script writes.
* No RTL change. Run ``r40`` timed the base layout ``r21`` at 909 ps: 106 failing endpoints at SS,
  on the ``warp{p}_ready`` paths (-69.7 ps) and the scanner to bin table paths (-51.8 ps), both
  with slack at placement. Run ``r41`` laid the grade out three ways; the base RTL (trial A)
  closed at sign-off extraction (+8.1 ps), a patch that uses ready late and copies the group tag
  register (B1) gained 9 ps at the global route, and a second close word (B2) cost 16% more wire.
  The grade keeps the base RTL; B1's patch is kept in ``runs/`` as the record.
* Outline: 220.050 x 176.850 um (38,916 um²), from trial A's routed area of 19,357 um² at 52% and
  1.25:1 (``grade/outline.tcl``), with the goal ``die_area_um2`` at most 39,000 um² in
  ``signoff/trp_1100.toml``. The macro arrangement, pin sides and order and the clock method are
  the base's.
* Flow: ``grade/config.mk`` includes the base's settings and changes the sources, constraints and
  outline. After the base's hold ECO, a slew repair on the routed database
  (``grade/slew_pick.tcl``, ``grade/slew_apply.tcl``) swaps the driver of each pin within 10 ps of
  the kit's 320 ps slew limit at SS to its SLVT twin, which changes no wire. In ``r42`` it swapped
  one scan flop, whose scan link read 321.4 ps in sign-off run ``s29``.
* Testbench period: the locked bench runs at ``+period_ns=0.912`` (a 456 ps half period that no
  ``ring_clk`` edge meets), within 1% of 909 ps; timing is judged by sign-off at 909 ps.
* Checks: the floorplan check now also holds each pipe's bin table loop registers within 80 um
  (half perimeter) and its output stage within 45 um of the east edge, for both levels; it was seen
  to fail on a placed database with one register of each moved. ``make path-classes`` reports the
  setup paths by class.

Shared files that changed without changing the base: ``flow/Makefile.flow`` (a variant may name its
own settings file, extra stage inputs and a post-ECO stage; every default leaves the base's stage
hashes as they were, checked against the 1.1 rebuild), ``signoff/trp_shared.toml`` (the modes moved
into each level's own file), ``scripts/ci_flow.sh``, ``scripts/check_floorplan.tcl``,
``scripts/Makefile.views`` and ``scripts/check_views.py`` (the grade as a level).

Before and after by path class, setup at SS in ps with failing endpoints, from ``make
path-classes``: ``r21`` timed at 909 ps with its sign-off extraction (``r40``), and the grade's
layout ``r42`` with the extraction of ``s30``:

=================================== =============== ===============
Class                               r21 at 909 ps   r42
=================================== =============== ===============
``warp0_ready``                     -69.7 (16)      +13.5 (0)
``warp1_ready``                     -60.3 (11)      +16.7 (0)
queue macro writes, pipe 0, 1       -54.7, -60.3    +31.1, +19.9
scanner to bin table, pipe 0        -51.8 (69)      +31.2 (0)
scanner to bin table, pipe 1        -22.7 (10)      +19.7 (0)
bin table loop, pipe 0              +6.4            40 or more
``warp0_valid`` and data            +12.5           40 or more
=================================== =============== ===============

The grade's sign-off run ``s30`` gives SIGNOFF PASS with 28 checks: setup +13.5 ps at SS and
+153.3 ps at FF, hold +17.4 and +2.96 ps, port skew 30.8 ps (at most 45.5), clock-pin slew
48.1 ps, static drop 0.91%, utilization 51.959%, die 38,916 um², 82.6 mW on the workload. Its own
checks pass (scan shift, unknown outputs after reset, insertion 323.3 ps and skew 72.5 ps, SLVT
9.22%). ``s29``, the run before the slew repair, failed only ``electrical`` on the one pin.

What was run and what was not: ``r40``; the three trials of ``r41`` through the global route and
trial A through sign-off's timing checks; ``r42`` stage by stage in the working checkout, with
``s29`` and ``s30`` on it, the grade's own checks and its hand-off views (``make views
VIEWS_REVISION=trp_1100``, checked by ``scripts/check_views.py``); the grade's function checks;
``signoff run --release`` on ``trp_1100`` in the working checkout (``s31``, SIGNOFF PASS with 29
checks); ``.ci/run`` in fresh clones of ``5345627`` (1,425 s, before the slew repair) and
``3d34c24`` (1,353 s). In a fresh clone of ``5b358bc``, ``make grade-final`` rebuilt ``r42``
(``6_final.odb`` equal byte for byte) and ``signoff run signoff/trp_1100.toml`` gave SIGNOFF PASS
with the same figures (``s32``, record check passing). Not run for 1.2: ``make signoff`` of all
three levels in one fresh clone, ``signoff run --release`` on ``trp`` and ``trp_eco`` with 1.2's
sign-off files, and the grade's views from a fresh clone. ``trp`` and ``trp_eco`` were not rebuilt
or signed off again: their flow inputs' stage hashes equal those of the 1.1 rebuild, and their
sign-off files differ from 1.1's only in that each lists its own modes, so their figures are
1.1's.

After 1.1: ring-side placement study, no release
------------------------------------------------

No release follows 1.1. A floorplan change was studied and not taken, so release 1.1 (commit
``e1f419b``) stays the released design of both revisions, with layout ``r21`` under ``trp`` and
``r35`` under ``trp_eco``. The flow's inputs are those of 1.1 byte for byte, so ``make signoff``
rebuilds 1.1 to its figures.

The routed picture of ``r21`` shows the event counters, their hold register and the ring-side copy
as a block in pipe 1's half, between pipe 1's scanner and bin table, where the specification's
floorplan section described the two pipes as mirror images. Run ``r36`` measured it: 4,481 cells
and 798 um² of both pipes lie in pipe 1's half, but pipe 1 does not pay in timing; routed, its
scanner to bin table setup slack at SS is +68.3 ps against pipe 0's +39.2 ps, set by the clock
latencies. Three trials placed the cells by a floorplan script on ``r21``'s netlist and floorplan,
judged at placement and global route (``r37`` to ``r39``):

==========================  =============  =============  ===============  ==============
Global route                r21            r37 (gaps)     r38 (spread)     r39 (slices)
==========================  =============  =============  ===============  ==============
Wire                        467,478 um     503,893 um     not routed       470,220 um
Worst setup (flow)          +8.04 ps       +3.35 ps                        +12.74 ps
Worst hold (flow)           +8.93 ps       +9.00 ps                        +9.00 ps
Overflow                    0              0                               0
Scanner to bin table setup  +63.1 / +77.7  +46.8 / +75.3  +122.9 / +125.6  +64.1 / +102.7
==========================  =============  =============  ===============  ==============

The last row is the scanner to bin table setup slack at SS in ps, pipe 0 / pipe 1, at the global
route (``r38`` at placement). None met the bar of no worse wire length, setup, hold and overflow
than ``r21`` with pipe 1's figures coming to pipe 0's: ``r39``, the best, has 0.59% more wire and leaves pipe 1 further ahead.

What changed:

* ``doc/spec.rst``, Floorplan: the logic is not a mirror image in ``r21``; a new subsection,
  Ring-side cells, says where these cells lie, what they cost and what the trials found.
* ``scripts/ring_groups.tcl`` and ``scripts/ring_report.tcl``, with ``make ring-report``: the
  query that finds the ring-side cells and the per-pipe figures of a placed, globally routed or
  routed database. They change no result of the flow.
* The trials' placement scripts are kept at commit ``ca32da8``, not in the flow.

What was run and what was not: ``r36``'s figures on the databases of ``r21`` rebuilt by ``s24``
and sign-off's extraction of it; the three trials through placement, ``r37`` and ``r39`` through the
global route; the floorplan check's section for the trials on ``r39``, on ``r21`` and on a changed
copy of ``r39`` (it failed on both, as it should); after the judgement a detailed route of ``r39``
for information (0.88% more wire than ``r21``, no violation). No trial was signed off, no ECO
revision was built on a trial, and no sign-off run was made, since no design input changed.
``.ci/run`` passed in a fresh clone of ``e6a81c9`` (1,074 s), and sign-off's ``lock`` check passes
on both revisions in the working checkout.

Release 1.1
-----------

Release 1.1 makes the ECO revision ``trp_eco`` a contained change of the signed-off base. The base
revision ``trp``, its RTL, scripts and layout r21 are those of release 1.0. The ECO revision has the
same RTL, testbench, models and limits as in 1.0, so its function is unchanged. Only the stage that
puts the starvation rule into the routed base database is new.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

In 1.0 the ECO stage copied the ECO netlist's logic behind every changed register into the base
(2,006 gates), mapped it again for area (1,307 gates), removed 1,028 base cells, sized 1,872 base
cells down or up again to pay for the area, and routed every signal net of the block again. The
delivered layout differed from the signed-off base in every wire and in about one cell of twenty.

In 1.1 the rule's logic is a module of its own (``eco/trp_starvation_patch.sv``) that enters the
base at nets that synthesis kept. ``scripts/eco_patch.py`` finds the base nets of each signal in the
port map (``eco/trp_starvation_patch.map``) by their function, synthesizes one copy of the module
for each pipe, and moves the loads of five base signals (``leaving_any``, ``oldest_leaving``, the
live and tag-equal term of each entry, and the live and not complete term or the live input of the
next-live gate of each entry) to the copy's outputs. It proves the database with the patch equal to
the ECO netlist at every endpoint, as in 1.0. The layout stage moves and removes no existing cell,
spreads the new cells over windows that have room, and routes again only the nets whose pins
change, together with the base nets of any router marker that the first round leaves. The
reasons, from the runs, are in the run records *ECO layout as a contained change* and *Causes of the
open nets and the markers in the incremental route of r22*.

The patch is mapped with the kit's small-drive cells as well as the flow's, which takes it from
48.2 to 39.3 um2. The rule needs about 30 um2 at the least (14 registers and an oldest-of-ten choice
over the age matrix in each pipe), and the base's 52.434% leaves 24.3 um2 under the utilization
band's edge of 52.5%. So the stage downsizes existing combinational cells with 100 to 900 ps of
setup slack, largest saving first, until utilization is at most 52.495%, and lists each by name.
A size is kept only if the cell's paths keep 80 ps of setup and 10 ps of hold, its loads stay
under 240 ps of slew, and the driver of each of its nets keeps a quarter of its capacitance limit
at both corners, all on the base's routed parasitics. The downsizing runs after the incremental
global route, which takes the wires of every net of a cell whose master changed inside it, and the
route stage routes the downsized cells' nets globally in its first round. The patch's own nets are
repaired to three quarters of the slew and capacitance limits on placement wires and judged again
on the global route, where a new cell whose loads see more than 200 ps takes a larger size or a
buffer. The reasons, and the runs that failed on slew and capacitance without these margins, are
in the run records *ECO area within the utilization band* and *ECO with electrical margins and
fewer swaps*.

The route's later rounds take up only the nets that the last round's markers name. In r34 the
second round also took the signal nets of every cell within 0.5 um of a marker, 1,922 nets for 355
markers, of which the markers themselves named 272; 2,682 nets were then routed again in all,
against the goal of 2,000. In r35 the second round routed 305 nets and the third 2, and 1,657 nets
were routed again. The cells under the markers are taken only in a fourth round, should one be
needed (run record *ECO route on the markers' own nets*).

The setup stage after the route swaps one cell a late path in each pass, preferring the patch's
own cells, where 1.0's stage swapped every LVT cell on every late path. On r35 it swapped three
cells, one of them an existing cell; r33's stage swapped 104, 102 of them existing cells.

Other changes:

* ``make model-eco`` runs the Murphi models of the ECO revision. They were run for this release on
  both revisions (run record *Murphi models on both revisions*).
* ``make eco-wires`` lists every net whose wires differ between the two revisions, each with its
  reason, and fails on a net without one. ``make signoff`` runs it.
* The SLVT swaps after the route are applied by their own stage, which prints ``Setup ECO: N cells
  swapped to SLVT`` (1.0 printed them as ``Hold ECO``).
* ``scripts/wire_compare.py`` puts a base net that kept its wire and gained only patch rectangles
  within 10 um of an added or resized cell down to the detailed router's patches. The reason rests
  on where the rectangles lie, not on the router's log.
* ``scripts/eco_remap.py`` and ``scripts/eco_xtrace.py`` are gone, because no gate is mapped again.
* The README is short again. The history of the ECO runs is in 1.0's notes below and in ``runs/``.

Results
~~~~~~~

Run s24 is ``make signoff`` in a fresh clone. ``make final`` built the base at commit 052717f,
whose base stages are those of release 1.0, and ``make signoff`` then ran at commit 8737ed5. It
rebuilt r21 and signed it off with the figures of release 1.0 (``runs/signoff.csv`` unchanged for
``trp``). In the same clone, ``make signoff`` at commit 8a57a30 (s26) built the ECO layout r35,
with every base stage up to date by the content of its inputs, and ``make signoff`` at commit
0029f74 (s27), which only removes the pending list, signed off both revisions. Run s28 is
``signoff run --release`` on each revision, one after the other, in that clone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (r21, s24 and s27)
     - ``trp_eco`` (r35, s27)
   * - Verdict
     - SIGNOFF PASS, 27 checks passed; release run SIGNOFF PASS, 28 (s28)
     - SIGNOFF PASS, 28 checks passed; release run SIGNOFF PASS, 29 (s28)
   * - Setup slack at SS / FF
     - +21.3 / +205.9 ps
     - +5.8 / +205.9 ps
   * - Hold slack at SS / FF
     - +25.0 / +5.36 ps
     - +25.5 / +5.49 ps
   * - Utilization
     - 52.434%
     - 52.495% (goal at most 52.5%)
   * - Slew and capacitance limits
     - pass
     - pass
   * - ``gpu_clk`` insertion and skew at SS (own check)
     - 301.4 and 69.2 ps
     - 302.2 and 69.7 ps
   * - Clock-pin slew at TT, port skew
     - 43.2 ps, 27.2 ps
     - 42.9 ps, 27.3 ps
   * - Mean ``gpu_clk`` arrival at the port registers, SS / FF
     - 267.4 / 176.4 ps
     - 268.1 / 176.8 ps
   * - Power and static drop
     - 75.36 mW, 0.73%
     - 75.44 mW, 0.73%
   * - ECO patch (stage report)
     -
     - 177 gates in pipe 0, 174 in pipe 1, 19 copied gates, 28 flops, 39.3 um2 before repair
   * - Existing cells (sign-off ``frozen`` figures)
     -
     - 0 moved, 0 removed, 303 resized (302 downsized for area, 1 swapped to SLVT), 437 added
   * - Nets routed again (sign-off ``nets_rerouted``)
     -
     - 1,657 (goal at most 2,000), against 28,382 in release 1.0

The ECO revision is signed off. ``make eco-wires`` finds 1,656 nets whose wires differ from r21,
each with a reason: 437 new nets, 253 nets whose pins the patch changed, 807 nets of downsized
cells, 147 base nets that the router's markers named, 7 base nets that kept their wires and gained
only router patch rectangles beside an added or resized cell (the clock net
``clknet_5_19_0_gpu_clk`` among them, whose tree cells and connections are unchanged), and 5 that
lost all their loads to the patch.

What stays missed, with its best figure and cause:

* The patch holds 370 gates and 28 flops, about four times the requirements' estimate of 100 gates
  and 10 flops, because the rule as written needs 14 registers and an oldest-of-ten choice over the
  age matrix in each pipe. The three attempts on its size in r32 (503, 405 and 399 gates, run
  record *ECO layout as a contained change*) and the small-drive mapping of r33 (39.3 um2, run
  record *ECO area within the utilization band*) are the best so far.
* The ECO revision's setup slack at SS is +5.8 ps, against +21.3 ps on the base, since the new
  close path runs through the patch and the setup stage stops at the first pass that clears 5 ps.
* The 7 nets with router patch rectangles only have a reason that rests on where the rectangles
  lie, not on a line of the router's log.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make final`` and then ``make signoff`` in a fresh clone (s24), as above: the ECO stages,
  ``signoff run --record`` on both revisions, the own checks on both, and ``make eco-wires``.
  ``trp``: SIGNOFF PASS, 27 checks, and every own check. ``trp_eco`` (r34) was not signed off:
  goals open on ``nets_rerouted`` (2,682).
* ``make signoff`` at commit 8a57a30 in the same clone (s26): every ECO stage again, since the
  route recipe changed, and the base stages up to date. ``trp``: SIGNOFF PASS, 27 checks.
  ``trp_eco`` (r35): every check passed but goals, whose only failing item was the pending row of
  ``nets_rerouted``, under which nothing failed any more. Every own check passed on both.
* ``make signoff`` at commit 0029f74 in the same clone (s27), with no stage to rebuild: SIGNOFF
  PASS on both revisions, every own check passing on both (on ``trp_eco`` scan shift through all
  eight chains, no unknown output after reset, SLVT share 9.10%, insertion 302.2 ps and skew
  69.7 ps), and ``make eco-wires`` with a reason for every net.
* ``signoff run --release`` in the same clone at commit 0029f74, one revision after the other
  (s28): ``trp`` SIGNOFF PASS, 28 checks passed, in about 10 minutes; ``trp_eco`` SIGNOFF PASS,
  29 checks passed, in about 11 minutes. A first release run on ``trp``, started beside s27 and
  the views, was stopped by the kernel for lack of memory after its macros check, and was run
  again alone.
* ``make views VIEWS_REVISION=trp_eco`` on r35 in the clone, whose views pass
  ``scripts/check_views.py``. The views of ``trp`` are those of release 1.0 (r21, unchanged).
* ``make eco-clock-report`` on r35 (review finding E5), in the clone: no leaf arrival moves by
  10 ps or more (at most +8.7 ps, ``balance_171_net7149``, from one sink to four), and
  ``warp0_valid`` and ``warp1_valid`` keep 102.4 and 137.4 ps of setup slack, against 103.9 and
  136.1 ps on the base.
* Earlier in this release, on r34: ``signoff run --release`` on each revision (s25: ``trp`` SIGNOFF
  PASS; ``trp_eco`` SIGNOFF FAIL on ``nets_rerouted``), the views and the clock report of r34, and
  the setup stage's new pass order on r33's routed database in a scratch folder (9 swaps, 5
  existing cells, -31.68 to +10.04 ps).
* ``scripts/wire_compare.py`` again on r21 and r33: the five base nets of s22 without a reason are
  nets with router patch rectangles only, and the comparison passes; given only the downsized and
  patch nets as reasons, it fails with 1,197 nets without one.
* The Murphi models of both revisions (``make model``, ``make model-eco``), outside CI, earlier in
  this release; the models and the RTL did not change since. Every model passes (run record *Murphi
  models on both revisions*). The models' three-slot variants and the altered copies that show each
  check failing were not run again.
* Earlier in this release, on the ECO layout r33: ``make signoff`` from a clean clone at efbc9d1
  (s21, ``trp`` SIGNOFF PASS), the ECO half again at 0d4e59a (s22, ``trp_eco`` SIGNOFF FAIL on slew,
  capacitance and ``nets_rerouted``), and ``signoff run --release`` on each revision (s23: ``trp``
  SIGNOFF PASS, ``trp_eco`` SIGNOFF FAIL). The run record *ECO area within the utilization band*
  has them.
* CI (``.ci/run``) passed on commit e3d55c0 in 827 s, and ``.ci/run`` in a fresh clone of commit
  29b7433, which holds every change of this release but the last lines of these notes, passed in
  1,051 s.
* ``lock`` is not applicable in the clean clone. ``signoff lock`` passes in the working checkout.
* Not run: a ``make signoff`` in which the base stages were built again after the route change;
  s24 rebuilt them from a fresh clone, and no base input changed since. The base revision's views
  (unchanged from 1.0).

The routed ECO revision r35 was drawn by ``scripts/layout_picture.sh`` (which ``make picture``
runs) from the layout of s26, with the base outline, macros and pins, and the new cells in the
colour of the unit whose logic they connect to. That picture is ``doc/trp_eco_routed.png`` at commit
``e1f419b``; release 1.4 replaced the file with ``r46``'s.

Release 1.0
-----------

Release 1.0 of TRP contains two revisions of the block, built from this repository by
``make signoff``. Both are signed off: one ``make signoff`` from a clean checkout of commit 9186bd9
(run s18) rebuilt both to GDS and gave SIGNOFF PASS on each, with every own check passing on each.
The base revision ``trp`` is the frozen RTL in ``rtl/`` taken to GDS by the flow in ``flow/``. The ECO
revision ``trp_eco`` adds the starvation rule of the TRP specification (ECO revision). It is the base
revision's routed database with a functional patch placed into it and every signal net routed again, and its sources are the
frozen ones with the patches in ``eco/`` applied (``make eco-tree``).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, base revision
     - ``rtl/``, frozen
   * - RTL, testbench, reference model and pipeline model changes of the ECO revision
     - ``eco/*.patch``, applied to a copy in ``build/eco/tree``
   * - Constraints by mode
     - ``constraints/trp_func.sdc``, ``constraints/trp_shift.sdc``, and the flow's ``constraints/trp_flow.sdc``
   * - Flow, from synthesis to GDS, with the hold ECO
     - ``flow/``
   * - Functional ECO stage on the routed base database
     - ``scripts/Makefile.eco``, ``scripts/eco_patch.py``, ``scripts/eco_remap.py``, ``scripts/eco_xtrace.py``, ``flow/eco_patch*.tcl``,
       ``flow/eco_setup.tcl``, and the base flow's hold ECO (``flow/eco_hold.tcl``, ``flow/eco_apply.tcl``,
       ``flow/eco_route.tcl``)
   * - Sign-off configuration
     - ``signoff/trp.toml``, ``signoff/trp_eco.toml``, ``signoff/trp_shared.toml`` and the locked limits
   * - Own checks
     - scan shift through every chain, four-state outputs after reset, SLVT share, ECO room,
       ``gpu_clk`` insertion delay and skew (``make own-checks``)
   * - Hand-off views
     - ``make views VIEWS_REVISION=trp`` or ``trp_eco``, described in the TRP integration guide
   * - Run records
     - ``runs/``

Sign-off
~~~~~~~~

Run s18 is ``make signoff`` in a fresh clone of commit 9186bd9 with an empty ``build/``. It took
2 h 37 min. It rebuilt the base revision to layout r21 (the figures of s10 again) and the ECO revision
to layout r31 (the patch stage's reports equal those of the stage-by-stage run), and ran
``signoff run --record`` and ``make own-checks`` on each:

* ``trp``: SIGNOFF PASS, 27 checks passed; scan shift, four-state outputs after reset and layout
  targets pass.
* ``trp_eco``: SIGNOFF PASS, 28 checks passed; scan shift, four-state outputs after reset and layout
  targets pass.

``lock`` is not applicable in that clone, because the locked limits are compared from a folder
beside the checkout, which the clone does not have. In the working checkout ``signoff run --only
lock`` passes on both configurations with the same files.

``signoff run --release`` then ran in the same clone on each revision. ``trp_eco``: SIGNOFF PASS, 29
passed. ``trp``: SIGNOFF PASS, 28 passed, in its second run; its first ran beside the ``trp_eco``
release run, and the kernel stopped the openroad session of its routing check for want of memory (47
GB), so the two must run one after the other. ``lock`` is not applicable in that clone either.

``signoff/pending`` is empty. The four-state check after reset, which failed on r30 (s17), passes on
r31: the ECO stage now keeps the area remap four-state safe on the reset bench's samples (TRP
specification, ECO revision). The views of r31 pass ``scripts/check_views.py``; those of r30 failed,
because the area recovery had taken the port buffer of ``scan_out[0]`` down to BUFx2, and port cells
are now held out of the recovery. Hold at FF is +5.35 ps in ``trp_eco``, at the 5 ps that the base
leaves. Runs s11 to s17 failed on a wiring fault of the patch in pipe 0, on clock gate swaps, on
clock-pin slew, on the scan enable slew of the new flops, on utilization, on the slew that the first
area recovery left, and on the four-state check, each mended in the next layout (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trp`` (s10, s18)
     - ``trp_eco`` (s18)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS / FF, functional mode
     - +21.3 / +205.9 ps
     - +7.2 / +203.5 ps
   * - Hold slack at SS / FF, both modes
     - +25.0 / +5.36 ps
     - +23.6 / +5.35 ps
   * - Utilization, die
     - 52.43%, 38,566 um2
     - 52.498%, 38,566 um2
   * - ``gpu_clk`` insertion and skew at SS
     - 301.4 and 69.2 ps
     - 303.0 and 70.8 ps
   * - Clock-pin slew at TT
     - 43.2 ps
     - 44.9 ps
   * - Power and static drop
     - 75.4 mW, 0.73%
     - 75.4 mW, 0.73%
   * - Testbench, coverage, mutants
     - 12 runs pass, 100% lines and branches, 30/30 and 20/20
     - 12 runs pass on the RTL and on both netlists, 100% lines and branches, 30/30 and 20/20


What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff`` from a clean checkout (s18, commit 9186bd9), and ``signoff run --release`` on
  both revisions in that clone. The commits after 9186bd9 change documents and run records only.
* The views of both revisions: ``trp`` from r21, ``trp_eco`` from the stage-by-stage build of r31
  (``make views VIEWS_REVISION=trp_eco``), whose patch stage equals s18's; ``scripts/check_views.py``
  passes on both sets.
* The four-state safety of the ECO remap is judged on the samples of the reset bench alone (resets,
  then idle inputs), not on every state.
* CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of de1f569 in 808 s, with an
  empty home; its inputs are unchanged in the later commits.
* The Murphi models (``make model``), which are outside CI, were not run again for this state.
