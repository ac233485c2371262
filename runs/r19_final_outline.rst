Flow at the final outline
=========================

Run ``r19``: the whole flow from floorplan to GDS at the outline of the ``die_area_um2`` goal, with
the clock gates split by spread. The synthesized netlist is that of ``s07``. Global and detailed
routing ran on eight threads.

Changes
-------

* ``flow/outline.tcl`` derives the core (214.758 x 171.720 um) and the die (219.078 x 176.040 um,
  38,566 um2) from the 19,191 um2 of cells, taps and macros of ``s07`` at 52% and 1.25:1.
  ``flow/config.mk`` takes ``DIE_AREA`` and ``CORE_AREA`` from it, and the pin order gives its spans as
  anchors on the die, the core and the queue macro's size (``flow/pin_order.tcl``).
* Each clock gate's registers are split into groups of at most 16 within 24 um of half perimeter
  (``flow/gate_clone.tcl``), and every copy is an ``ICGx5_ASAP7_75t_SL`` from the start.
* The global route repairs hold to 11 ps, and the hold ECO acts on endpoints under 5 ps.

Tool lines
----------

::

  Checking 3_place.odb: core 214.758 x 171.720 um
  ok:   die area 38566 um2, goal at most 38700 um2
  ok:   utilization 50.9% (cells 7233 um2, macros 11539 um2)
  Clock tree: 202 clock gates, 537 copies added, groups of at most 16 within 24.0 um
  Route setup: clock-pin slew 38.0 ps at SS behind u_pipe0.u_bin_table.u_close_gate.u_icg_clone5
  [INFO RSZ-0046] Found 1711 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1710 hold buffers.
  Total          4386902        654835           14.93%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  Hold ECO: routed, setup 42.43 ps at slow, hold 3.47 ps at fast
  Hold ECO: after 1 swaps, setup 42.43 ps at slow, hold 5.81 ps at fast

Placement met setup by 92.7 ps at SS with ideal clocks. The global route had no overflow (14.9% of
the resources used, M2 and M3 the busiest at 28% and 27%) and met setup by 19.4 ps. Detailed routing
ended with no marker.

Figures
-------

==================================  ================  ================
Figure                              r15/r17 (s07)     r19 (s08)
==================================  ================  ================
Die                                 40,101 um2        38,566 um2
Clock gates and copies              400               739
Hold buffers at the global route    not counted       1,710
Setup at SS after routing           +8.9 ps           +42.4 ps
Hold at FF after routing / ECO      -0.04 / +1.2 ps   +3.47 / +5.81 ps
Design area (cells, taps, macros)   19,191 um2        19,442 um2
==================================  ================  ================

The smaller die shortened the wires, and setup at SS gained 33 ps. The hold margin of 11 ps cost
1,710 buffers, almost all on scan links (``.../SI``), and the 537 gate copies about 110 um2, so the
routed utilization came to 52.7% (``s08``). Run ``r20`` keeps groups of 24 within 24 um and repairs
hold to 9 ps.
