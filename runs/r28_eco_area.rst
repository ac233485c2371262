ECO layout with the patch mapped for area and area recovery
===========================================================

Run ``r28`` takes on the utilization miss of ``trp_eco`` (52.71% in s14, goal at most 52.5%). The
base routes at 52.43%, which leaves about 24 um2 of cell area under the goal, and the 28 new scan
flops alone take 10.2 um2 of it. In ``r26`` the patch added 192 um2 and removed 99 um2 of cells, and
the 66 delay buffers added 5.8 um2. Three changes went into this run:

* ``scripts/eco_remap.py`` maps the patch's gates again for area. They come from the ECO netlist,
  which synthesis maps for delay. ABC tries six recipes on the patch as one network, with the LVT
  cells that the flow allows, and keeps the smallest within two levels of the old depth. An inverter
  on a network input is left out where the base already has a net of the opposite value. Base cells
  that only the old gates read are removed. The script proves the database with the new plan applied
  equal to the ECO netlist, as ``eco_patch.py`` does for its own plan.
* The patch stage buffers the patch's nets with ``repair_design`` after placing them, because the
  mapping puts up to 55 loads on one small driver. The resizer cannot put a buffer before a held
  load (RSZ-3006 on ``_28289_`` in the first attempt), so the existing cells are released while it
  runs and every net but the patch's own stays held.
* After the global route the patch stage sizes cells with setup slack down where they stand
  (``repair_timing -recover_power 100``), with registers, clock gates, macros and clock net cells
  held.

The remap (``5_4_patch_remap.txt``)::

                        before     after
  gates                   2004      1301
  area (um2)            181.65    133.48
  depth (levels)            17        15
  chosen recipe     dch_new_amap_twice: strash; dch -x; amap -F 10 -A 20; strash; dch -x; amap -F 10 -A 20
  input inverters   134 left out for existing nets of the opposite value (139.34 um2 as mapped)
  applied check     the database with the new plan applied equals the ECO netlist at all 26678 pins

and 41 base inverters that only the old gates read were removed. The check was seen to fail once: a
copy of the plan with one mapped NAND2 changed to an AND2 was rejected at 57 endpoints.

The patch stage::

  ECO patch: placed, setup -212.67 ps at slow, hold -30.75 ps at fast
  ECO patch: after repair, setup 59.83 ps, hold 2.97 ps on the patch pins
  ECO patch: global route, setup 4.72 ps at slow, hold 2.73 ps at fast
  [INFO RSZ-0141] Resized 2076 instances.
  ECO patch: global route after area recovery, setup 2.48 ps at slow, hold 2.73 ps at fast
  ECO patch: area recovery, cell area 7852.18 um2 to 7809.98 um2
  ECO patch: 54 delay buffers in all, 53 of them on endpoints outside the patch
  ECO patch: clock pin slew of the new registers at most 36.6 ps at slow
  ECO patch: 3 existing instances moved (at most 400), 1922 resized

The area-mapped logic read -212.7 ps at placement, and the repair to the 60 ps margin took 45
buffers and 117 resizes (34 up, 83 to SLVT). The utilization of the written global route database,
counted as sign-off counts it (cells, taps and macros over the core), was 52.478% against 52.709%
for ``r26``.

The detailed route went from 17,040 markers to 0 in nine passes, in 32 minutes 23 s at 8 threads,
with a peak of 23.8 GB. The hold ECO's timing of the routed database then read setup at -13.64 ps
at SS::

  Hold ECO: routed, setup -13.64 ps at slow, hold 3.72 ps at fast

The recovery had sized down cells on paths that the global route read with a few ps to spare. A new
scripted step after the route, ``flow/eco_setup.tcl``, extracts the routed wires, swaps every LVT
cell on a path with less than 5 ps of setup at SS to its SLVT twin, and hands the swaps to
``flow/eco_apply.tcl``. An SLVT cell has the footprint and pins of its LVT twin, so no wire changes.
Registers, clock gates, macros and clock net cells are left out. One pass was enough::

  Setup ECO: routed, setup -13.64 ps at slow, hold 3.72 ps at fast
  Setup ECO: pass 1, 137 cells to SLVT, setup 13.12 ps at slow, hold 3.72 ps at fast

Of the 137 cells, 40 belong to the patch and 97 to the base, 19 of those sized down by the recovery.

==========================================  ===================  ===================
Figure                                      r26                  r28
==========================================  ===================  ===================
New gates of the patch                      2,006                1,301
Patch gate area                             181.7 um2            133.5 um2
Base cells removed                          921                  962
Delay buffers before the detailed route     66                   54
Existing instances moved / resized          1 / 13               3 / 1,922
Utilization, global route database          52.709%              52.478%
Router markers by pass                      10,476 to 0 in 6     17,040 to 0 in 9
Setup at SS, routed (flow)                  +17.65 ps            -13.64 ps, +13.12 ps after 137 swaps
Hold at FF, routed (flow)                   +4.05 ps             +3.72 ps
==========================================  ===================  ===================

How the run was made. ``make eco-patch`` and ``make eco-final`` ran the patch stage, the detailed
route and the finish with the remap and the recovery in place. The setup step was written after the
route, and it was then run by hand in the order of the route recipe that now holds it (truncate the
hold ECO's swaps and delays, ``flow/eco_setup.tcl``, ``flow/eco_apply.tcl``, ``do-5_route.sdc``,
``do-finish do-gds``) on the routed and filled database of the same run. The stage stamps were then
written again by the hash rules. A ``make signoff`` from a clean checkout rebuilds every stage under
make.

Tried and not kept: cuts under don't-cares in ``eco_patch.py``, a base net that equals a changed
signal only where its loads ignore the difference (pipe 0's close select of entry 3). Random
simulation found such nets, and the ones that kept every base endpoint were used, but the patch
came out at 2,002 gates with 925 cells removed against 2,006 and 921, so the change was taken out.
An ABC area script for the whole ECO synthesis (``ABC_AREA=1``) gave a larger netlist (17,995 um2
against 17,537 um2) and was not used either.

Hold at FF stays under the requested 5 ps: +3.72 ps on ``u_pipe0.u_warp_queue.u_ram.u_macro/wd_in[216]``,
where the hold ECO would add a delay buffer that the ECO revision does not apply.
