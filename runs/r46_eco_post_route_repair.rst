ECO revision: post-route repair of r45
======================================

Run ``r46`` is the ECO revision ``trp_eco``: layout ``r45`` with a new scripted stage on its routed
database (``make eco-repair``, then ``make eco-final``), from the files of commit ``e2a6822`` in the
working checkout at 8 threads. Sign-off on it is ``s38``, which passes.

Cause
-----

``s36`` on ``r45`` failed two checks, each by less than a picosecond:

* ``slack``: hold at FF -0.504 ps from ``u_pipe1.u_bin_table.starve_pick[0]`` to ``starve_pick[1]``/SI,
  a scan link between two of the patch's new registers. The launch flop is clocked 32 ps before
  the capture flop, and the link is a bare wire (QN to SI, 0.54 ps). The route stage's hold report
  had named it, with ``starve_pick[3]``/SI at +1.52 ps, but the stage applies no delay after the
  route.
* ``electrical``: four clock gate SE pins at 320.6 ps of slew at SS. All sit on ``net6904``, a scan
  enable branch of 60 loads and 68 fF in pipe 1's bin table, driven by ``place6905``
  (``BUFx5_ASAP7_75t_L``) from x = 159 um to loads at x = 188 um. The driver's own output reads
  189 ps.

The flow's extraction read both exactly as sign-off did (-0.50 ps and 320.59 ps), so a repair
picked on it needs no extra margin against sign-off.

Fix
---

The stage keeps the route stage's database as ``5_5_eco_routed.odb``. ``flow/eco_repair_pick.tcl``
extracts it and picks, and ``flow/eco_repair.tcl`` applies in a fresh session and writes
``5_route.odb``:

::

   ECO repair: 16 pins within 5.0 ps of the slew limit at slow
   ECO repair: place6905 (BUFx5_ASAP7_75t_L) to BUFx5_ASAP7_75t_SL for ...g_entry[4].g_slot[3].u_slot_gate.u_icg_clone1/SE at 320.59 ps
   ECO repair: eco_starve1__208_/A3 reads 315.20 ps and its driver _36526_ (INVx1_ASAP7_75t_SL) has no faster twin, no swap
   ECO repair: ...g_entry[4].g_slot[3].u_slot_gate.u_icg_clone1/SE reads 304.22 ps after the swaps
   ECO repair: delay before u_pipe1.u_bin_table.starve_pick[1]$_SDFF_PN0_/SI, hold -0.50 ps before and 11.10 ps after without the new wires
   ECO repair: delay before u_pipe1.u_bin_table.starve_pick[3]$_SDFF_PN0_/SI, hold 1.52 ps before and 13.53 ps after without the new wires
   ECO repair: after 2 delays, without their wires, setup 28.17 ps at slow, hold 5.79 ps at fast

The first apply session stopped on DRT-1231 at ``u_ring_node.copy[164]``/SE (``net6757``), a net
it had not touched; the second routed that net again with the four split nets and left no marker
on them. The router's report lists 52 markers on nets routed before, every one a spacing between a
clock root net with the tree's non-default rule and a supply rail, the kind that the base's hold
ECO also reports (48 in ``r43``) and that sign-off's rule check does not read. The two sessions
took 19 and 22 minutes, and the pick 4.

Four pins of one patch net (``eco_starve1__208_``/A3 and three more, driven by an SLVT inverter)
read 315.2 ps; they keep their driver and pass sign-off with 4.8 ps to spare.

Before and after
----------------

=============================  =====================  =====================
Figure                         ``r45`` (``s36``)      ``r46`` (``s38``)
=============================  =====================  =====================
Verdict                        FAIL, 27 pass          PASS, 29 checks
Setup at SS, FF                +28.2, +215.1 ps       +28.6, +215.1 ps
Hold at SS, FF                 +20.0, -0.504 ps       +24.8, +5.79 ps
Worst slew at SS               320.6 ps (4 over)      315.2 ps
Utilization                    52.495%                52.495%
Cells added, resized           524, 124               526, 125
Nets rerouted (``frozen``)     1,506                  1,508
Placed cells                   44,981                 44,983
Port skew, clock-pin slew      28.4, 47.4 ps          28.4, 47.4 ps
Static drop, workload power    0.73%, 75.6 mW         0.73%, 75.6 mW
=============================  =====================  =====================

The worst hold at FF is now +5.79 ps in pipe 1's quad FIFO (``head_data[183]`` to
``head_data[199]``/SI), a base scan link. ``frozen`` reads no change to the clock tree, pins, pin
order or outline, and no cell moved.

Own checks and wires
--------------------

The own checks pass on ``r46``: scan shift through all 8 chains (chain 2 has 1,582 flops with the
28 new ones), no unknown output after reset, insertion and skew at SS, and the SLVT share.
``make eco-wires`` now passes: 1,501 of 46,300 nets differ from ``r43``, every one with a reason.
The three nets that ``r45`` left without one (``balance_149_net7198``, ``net6297``, ``net6466``)
each gained one patch rectangle 11 to 17 um from the nearest changed cell but 0.03 to 0.19 um
from a new wire of a net routed again (``net6936``, ``net6438``, ``net8899``), so
``scripts/wire_compare.py`` now gives that reason for a patch within 1 um of such a wire.

Not run
-------

The stage ran on ``r45`` as it stood, whose synthesis, patch and route stamps were carried over by
hand after ``scripts/Makefile.eco`` gained the stage: the edit changes no command of those stages,
but it is an input of their hash, so a fresh build runs them again. To check that, a fresh clone
of ``09fe2b0`` in another folder, given a copy of ``r43``'s results and stamps, ran ``make
eco-final``. Its patch plan, new instances and downsized nets equal ``r45``'s, its route took the
same four rounds (1,088, 264, 4 and 391 nets), and the route stage's database
``5_5_eco_routed.odb`` is byte for byte ``r45``'s. Its repair stage picked the same swap and delays, stopped on the same
pin without access in its first session, and wrote a ``5_route.odb`` byte for byte ``r46``'s. The
final stage and a sign-off run were not run on the clone, since their inputs are then ``r46``'s.

The clone had to be given its base stamps by hand as well: each stage's hash names the absolute
path of the stamp before it, so in another folder every base stage reads as changed.
