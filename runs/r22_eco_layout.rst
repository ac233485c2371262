ECO layout on the final base database
=====================================

Run ``r22``: ``make eco-synth eco-patch eco-final`` for the ECO revision ``trp_eco``, on the routed
database of ``r21`` (the layout that ``s10`` signs off). The stage synthesizes the patched RTL,
computes the functional patch from the netlists, places it with the existing cells locked, repairs it,
routes it on the routed database and finishes the variant with the flow's own steps.

Patch
-----

::

  eco_patch: 135 changed endpoints, 149 cut signals to drive anew, 28 new registers, 0 registers gone
  eco_patch: patch: 2004 gates, 28 registers, 1186 base nets reused
  eco_patch: check: the patched base netlist equals the ECO netlist at all 25441 endpoints
  eco_patch: plan: 2004 gates, 28 registers, 137 pins moved, 168 cut nets driven anew, 921 cells removed

The patch holds 2,004 gates, twenty times the requirements' estimate of about 100. The change
reaches the close select, which drives the close word's mux of 219 bits over ten entries, and the
flat synthesis of the base has no net of the old select, so the mux is built again behind the new
one. The 28 registers join ungated ``gpu_clk`` leaves within 40 um of each pipe's ``close_valid``,
at most five on a leaf, and each pipe's scan chain after ``close_valid``.

Changes on the way
------------------

* The first try found no ungated leaf with room within 25 um of pipe 0's ``close_valid``. On the
  final base layout the ungated registers there hang on balance buffers of 2 to 10 flops, and only
  two lie within 25 um. ``scripts/eco_patch.py`` now widens the search to 40 um (``--leaf-reach``).
* On the ``s07`` database the patch read -36 ps of setup at SS on the global route, behind
  ``close_valid``, a scan flop of the one size that drove the new select logic with a 204 ps slew.
  The placement repair now works to a 60 ps margin and may buffer, on nets that touch a new cell
  only (every other net is held). On ``r21`` the global route then read +14.0 ps of setup at SS for
  the whole block and +5.7 ps of hold on the patch's pins.
* Routing, with ``flow/eco_route.tcl`` routing only the 3,423 nets without wires:

  - three router passes were too few (the run was also stopped by the kernel for memory, beside a
    sign-off run);
  - twenty passes went from 6,943 markers to 434 at the sixth and 313 at the eleventh, mostly M2
    shorts, because the router cannot move a routed net that has no guide. The run was stopped;
  - the stage now routes in rounds of eight passes, and after each round destroys the wires of every
    net in a marker that touches a routed-here net, old nets too, and routes them again with guides;
  - the first round left 12 nets without wires that the incremental global route gave no guide, so
    the stage now gives such a net guides on M2 to M4 over its pins.

Result
------

The stage did not finish, so no ECO database exists. In the last run the first round routed the
3,423 nets in eight passes (6,943 markers after the first, 330 after the eighth) and left the 12
unguided nets, which a second attempt then routed. It ended with 661 markers, 475 of them on nets
routed here (371 shorts in all, most on M2, then 138 spacing, 126 end-of-line keep-out, 22 end-of-line
and 4 cut spacing)::

  ECO patch: routed, 475 router markers on nets routed here, 186 on nets routed before (.../5_5_patch_drc.rpt)
  [ERROR FLW-0525] ECO patch: 475 router markers on nets routed here, see .../5_5_patch_drc.rpt.
  [ERROR FLW-0513] ECO patch: FLW-0525

The second round, which would have routed the nets of those markers again with guides, never
started, because the stage matched the error's text while the error carries only its number. Both
faults are mended in ``flow/eco_patch.tcl``: the round now matches ``FLW-0525``, and a net whose
wires are destroyed is marked for the global router by disconnecting and connecting one pin, so that
it gets a guide in the first round. The marking must clear a held cell's or net's dont-touch for a
moment, because the disconnect fails on it (ODB-0370 on ``u_counter_link.hold[320]``). With that, the
next run printed ``ECO patch: 1 nets without wires have no guide after the global route``, where the
first round had left 12.

That run reached the same 330 markers after the first round's eight passes, and again left the same
12 nets without wires, although the global route had left only one destroyed net without a guide::

  ECO patch: 1 nets without wires have no guide after the global route
  ECO patch: route attempt 1 on the 3423 nets without wires
  [INFO DRT-0199]   Number of violations = 330.
  ECO patch: _07975_ had no guide after the global route, guides over its pins on M2 to M4 ({u_pipe0.u_scanner.grp_tag\[9\]$_DFF_P_/SI} _36359_/A ...
  ECO patch: route attempt 1 left 12 nets without wires, 12 marked to route again

Each of the 12 is a base net with several loads, several of them with a scan input among them. Why
the router left them without wires was not traced. They got guides over their pins, and the second
attempt was running when the run was stopped, so the marker rounds were not reached.

Not run
-------

No ECO layout, so no ``eco-final``, no ``trp_eco`` sign-off, no ECO views and no release run. The
round's second pass over the markers is untried. A full stage takes about 45 minutes to the end of
the first round at 8 threads, mostly the router's first three passes over the whole die.

=====================================  ==================================
Figure                                 r22 (last run)
=====================================  ==================================
New gates / registers / removed cells  2,004 / 28 / 921
Existing instances moved / resized     9 / 19
Setup at SS, global route              +14.0 ps (block), patch pins +14.0 ps
Hold at FF, global route, patch pins   +5.7 ps
Router markers after the last pass     661 (475 on nets routed here)
=====================================  ==================================

