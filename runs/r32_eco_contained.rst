ECO layout as a contained change
================================

Run ``r32`` builds the ECO revision ``trp_eco`` again on the routed base database of ``r21`` with a
new patch stage: ``make eco-final`` at 8 threads. The ECO RTL, the testbench, the models and the
limits are those of release 1.0. Only the way that the patch enters the routed base changed.

Why the release 1.0 patch held 1,307 gates
------------------------------------------

The starvation rule changes the bin table in five places. The picked entry is closed as if it were
the oldest leaving entry, so the victim choice, the close-now test, the eviction, the close select,
the complete override and the close load all read ``leaving_any`` and ``oldest_leaving`` with the
pick added. The picked entry also drops out of the tag match and out of the live set. Every register
behind these signals has a new next-state function, which gave 135 changed endpoints in ``r22``.

The 1.0 stage copied the ECO netlist's fan-in cone of each changed endpoint back to the first base
nets of unchanged function. The ECO netlist is a flat synthesis of its own, so its cones share no
structure with the base. Where a base net of a changed signal existed (``close_select``, ``match``,
``victim``, 49 bits of ``close_word`` in pipe 0), it became a cut that was driven anew from copied
logic, and the copy reached down to the flops: the age matrix, the oldest-leaving choice and the
close-word select were built again. The close-word mux of 219 bits a pipe is the largest part. Its
function in terms of the close select does not change, but the base merges the select into the mux
(``~leaving_any`` feeds the AND5 and AOI21 gates that give ``close_select`` and ``slot_pick`` at
once), so the copy took the mux with it.

The signals that the changed cones start from, and what the routed base database ``r21`` has of
them (functional classes of ABC over the database and the base netlist with every bin-table signal
kept), are:

=====================================  ==============================================================
Signal                                 Nets of the same function in the database, pipe 0 and pipe 1
=====================================  ==============================================================
``leaving_any``                        two in each pipe, one of each polarity, from separate gates
``oldest_leaving[e]``                  every entry, both polarities in most
``match[e]`` (with ``group_data``)     every entry
``hit``                                one inverted net in each pipe
live and tag equal, per entry          every entry (no net of ``tag_equal`` alone)
``victim[e]``                          6 of 10 in pipe 0, some in pipe 1
``close_select[e]``                    every entry
``after_live[e]``                      every entry in pipe 0, entries 6 to 9 in pipe 1
live and not complete, per entry       entries 0 to 5, 7 and 8 in pipe 1, none in pipe 0
``entry_free[e]``, ``free_first[e]``   a few entries only
=====================================  ==============================================================

Every signal that the rule needs survives as a net, or survives inside one gate whose input can be
changed instead. So the patch can enter the base at these nets and leave the rest of the bin table,
the close-word mux included, as it is.

The new stage
-------------

The starvation logic is written once as a module of its own (``eco/trp_starvation_patch.sv``) whose
inputs are base signals and whose outputs are the new values of five base signals. A port map
(``eco/trp_starvation_patch.map``) names, for each port, the base signal that it reads or replaces.
``scripts/eco_patch.py`` finds the database nets of each base signal by their function, synthesizes
one copy of the module for each pipe with the forms that its nets allow, and moves the loads of the
replaced signals' nets to the copy's outputs:

================================  =================================================================
Base signal                       Replaced by
================================  =================================================================
``leaving_any``                   ``leaving_any`` or a starvation close
``oldest_leaving[e]``             ``oldest_leaving[e]`` or the picked entry while no entry leaves
live and tag equal                the same, without the picked entry
live and not complete             the same, without the picked entry, where the net exists
live input of the next-live gate  the live bit without the picked entry, where the first has no net
================================  =================================================================

Each replacement gives the same next state as the ECO RTL at every register for any state, so the
database with the plan applied is proved equal to the ECO netlist at all 26,678 endpoint pins. Two
registers of each pipe (``pass_pending``, ``pass_ack``) keep the base's ``leaving_any``: their base
logic shares the close-now gate with the patched logic, so the stage copies the 19 gates of their
cone that read a moved pin and connects the copies to the old nets. No base cell is removed.

The layout part (``flow/eco_patch.tcl``) places the new cells with every existing cell locked,
repairs and sizes the new cells alone with every existing cell and net held, delays new pins that
miss hold, and routes again only the nets whose pins changed. The incremental global route runs
from before the first edit, so that it sees every edit. ``flow/eco_patch_route.tcl`` then routes
those nets in detail with every other wire kept, in rounds that take up the nets of any marker that
is left, and fills the rows. The setup swaps to SLVT follow in ``flow/eco_swap.tcl``.

Attempts on the patch size
--------------------------

All three were judged on the plan's equivalence check and at placement.

1. Module outputs of one polarity, an inverter for each input or output net of the other, and
   ``match`` and ``hit`` as the replaced signals. The check failed at 123 endpoints, because the slot
   clock-gate enables and the fill update read the live and tag-equal term directly and not through
   ``match``. With that term as the replaced signal the plan was proved equal: 503 gates (188 of
   them inverters) and 28 flops, 331 base pins moved.
2. A wrapper around each pipe's copy takes every input and gives every output in the polarity of
   the base net, so that synthesis absorbs the inversions: 405 gates (93 inverters). At placement
   the block read -106.0 ps at SS: pipe 0 had no live and not complete net, so its next live bit
   was patched after the allocation (``after_live`` and not the pick unless allocated), which put
   two gates behind the late ``allocate`` into the age order update. The run was stopped.
3. In such an entry the live input of the gate that makes the next live bit is replaced instead,
   which keeps the patch off the allocation path: 399 gates (380 in the two copies and 19 copied
   gates), 28 flops, 48.2 um2, 283 base pins moved. Setup at placement +16.5 ps at SS, +20.8 ps
   after the repair of the new cells. Area-oriented ABC scripts for the copies gave 208 to 213 cells
   against 210 and no smaller area, so the stage keeps the default mapping.

The patch stays at about four times the requirements' estimate of 100 gates and 10 flops. The rule
as the ECO RTL states it needs 14 registers in each pipe (a 4-bit count and a 10-bit registered
pick) and the oldest-of-ten choice over the age matrix, about 90 two-input terms a pipe, which no
base net computes.

Attempts on the reuse of base wires
-----------------------------------

1. The incremental global route started after the edits, and each changed net was marked by taking
   one pin off and on again. 696 of 701 nets came out without guides (FLW-0509).
2. The incremental global route started before the first edit, as in ``r22``. 7 nets came out
   without guides (``_11182_``, ``_15853_`` and others of pipe 0's queue state): the nets of base
   drivers that the timing repair of the new logic had sized.
3. Every existing cell is held in the repairs, and a design repair that resizes one is undone. All
   694 changed nets got guides.

The detailed route of these nets, with every other wire kept, then stalled, as ``r22`` had. Its
first round of eight passes went from 2,052 markers to 375, 242 of them on nets routed here, most of
them M2 shorts against base wires that the router could not move::

  [INFO DRT-0199]   Number of violations = 2052.
  [INFO DRT-0199]   Number of violations = 680.
  ...
  [INFO DRT-0199]   Number of violations = 375.
  ECO route: routed, 242 router markers on nets routed here, 133 on nets routed before

A second round that routed the 279 nets of these markers again, base nets included, on guides drawn
over their pins ended at 377. The markers sat where the new cells had gathered: 131 in one 10 um
window of pipe 1's bin table, which held 42.6 um2 of base cells, 16.3 um2 of new ones and about
3,000 pins, against about 1,800 in an ordinary window. A global placement of the new cells at a
target density of 0.55, with routability on, and padding of four sites on each new cell left 15 to
17 um2 of new cells in that window. The plan now spreads the new cells itself: a window of 10 um
takes new cells only up to 50% of cell area and 2,200 pins, and the rest go to the nearest window
with room, except the gates between base nets, which stay where their nets are. That left 9.1 um2
of new cells in the window, setup at placement +5.8 ps at SS (+20.6 ps after the repair of the new
cells), and a first round that ended at 322 markers (211 on nets routed here).

A later round needs guides for the base nets that it takes up, and the global router gave them in
only one way. In the session of the first round, a global route of the block wrote no guide, and
4,812 base nets were left without guides. In a fresh session it routed nothing either (``Total
wirelength: 0 um``), because the global router routes only nets without wires: a test on the r32
database gave guides to 200 of 200 nets whose wires it had destroyed and to none of the others. So
each later round runs in a session of its own, takes the wires of the nets of every marker and of
every cell within 0.5 um of one (1,907 nets after the first round), routes those nets globally, and
routes them in detail with every other wire kept::

  ECO route: round 2 routes again 1907 nets at the last round's markers, 1907 of them on global guides
  [INFO DRT-0199]   Number of violations = 6085.
  [INFO DRT-0199]   Number of violations = 532.
  [INFO DRT-0199]   Number of violations = 299.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  ECO route: routed, 0 router markers on nets routed here, 0 on nets routed before

=============================================  ===========  ==========  ===========================
Route                                          Nets routed  Markers     Where
=============================================  ===========  ==========  ===========================
``r22`` (1.0 patch, changed nets only)         3,423        330 to 661  stopped
Round 1, new cells clustered                   710          375         stalled in a second round
Round 1, new cells spread                      696          322
Round 2 on global guides                       1,907        0           the release layout
=============================================  ===========  ==========  ===========================

Results
-------

The figures are those of run ``s19``, one ``make signoff`` from a clean checkout (commit
``31b7470``, with the route stage's script of ``2127e40`` from its second round on, which changes
only how a later round finds guides). The stage-by-stage runs of the patch stage gave the same
reports.

===========================================  =====================  ==========================
Figure                                       1.0 (``r31``, ``s18``)  1.1 (``r32``, ``s19``)
===========================================  =====================  ==========================
New gates, pipe 0 / pipe 1 / copied          1,307 in all           186 / 194 / 19
New flops                                    28                     28 (14 a pipe)
Patch area                                   136.0 um2              48.2 um2
Base pins moved to the patch                 137 (and cuts)         283
Base cells removed / moved / resized         1,028 / 2 / 1,872      0 / 0 / 63 (SLVT swaps)
Nets routed again (sign-off ``nets_rerouted``)  28,382 (every net)  1,902
SLVT swaps after the route                   201                    66
Setup at SS / hold at FF (sign-off)          +7.2 / +5.35 ps        +6.4 / +5.63 ps
Utilization (sign-off)                       52.498%                52.568%
Verdict                                      SIGNOFF PASS           SIGNOFF OPEN (utilization)
===========================================  =====================  ==========================

The setup stage read -14.87 ps at SS on the routed layout and swapped 66 LVT cells to SLVT, which
gave +6.41 ps in the flow's timing (``Setup ECO: 66 cells swapped to SLVT``). Three of the 66 are
new cells, so sign-off counts 63 existing cells resized. The frozen check passes: the clock tree,
pins, pin order and outline are the base's, and the 28 new registers are its listed exceptions.

Not met
-------

* Utilization is 52.568%, over the band of 51.5 to 52.5% (``signoff/pending``). The patch takes
  48.2 um2 where the base's 52.434% leaves 24.3 um2, and one size down for every base cell that has
  a smaller allowed size would give back only about 24 um2 (a count over the routed base database).
  The stage recovers no area, as the job asks, so the ECO revision is not signed off.
* The patch is about four times the requirements' estimate of 100 gates and 10 flops.
* 1,902 nets are routed again (sign-off ``nets_rerouted``), against the 699 that the patch
  connects. ``scripts/wire_compare.py`` on r21 and r32 finds 1,882 nets whose wires differ: 437
  new, 259 with pins changed by the patch, 5 that lost all their loads to it, and 1,175 base nets of
  the second round. Six base nets differ with no reason known, each by one patch rectangle on M2 or
  M3 that the router added to a kept wire (``patch M3 at 77265 115749`` on ``net6325``, for
  example). The patch stage's own list of changed nets misses ``_15854_`` (pipe 0's ``macro_idle``),
  which a patch input joins, so ``make eco-wires`` also reads the plan's changed nets. The second
  round's list came from running the two rounds again on the same database, because ``make
  signoff`` was stopped before its own comparison, and that run's round 2 wrote the same 1,907
  nets.
