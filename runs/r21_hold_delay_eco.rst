Hold ECO with delay buffers
===========================

Run ``r21``: the hold ECO stage (``make eco``, then ``make final``) on the routed database of
``r20``, with one change: an endpoint that the clock-gate swaps leave under the 5 ps margin gets a
buffer in front of its pin, which the stage places and routes on the routed database. Nothing
before the ECO stage changed, so the placement, the tree and the wires of ``r20`` stand.

Cause
-----

In ``s09`` one endpoint missed hold at FF by 1.4 ps: ``scan_in[6]`` through its port buffer (placed
beside the pin on the south edge) and 153 um of wire to the scan input of
``u_pipe0.u_xfer.write_tile[2]``. The hold ECO of ``r20`` only swaps a launching clock gate to LVT,
and a path from a port has none, so the stage skipped it (silently: its log listed five endpoints
under 5 ps and four swap trials). Two endpoints at the write data of pipe 0's queue macro stayed at
+2.91 and +3.92 ps at FF, where a swap would have cost another endpoint.

A swap of the port buffer itself was read and dropped: the flow loads only LVT and SLVT, so
``BUFx2_ASAP7_75t_L`` is already the slowest buffer of its footprint, and the one same-size delay
cell, ``HB2xp67_ASAP7_75t_L``, has a shorter output pin that misses the router's via (at x = 0.153 um
in the cell, where its pin starts at 0.202 um).

Fix
---

* ``flow/eco_hold.tcl``: after the swaps, each endpoint still under 5 ps with at least 60 ps of setup
  at SS gets a ``BUFx2_ASAP7_75t_L`` at its pin. It is tried on the extracted wires, and written to
  ``5_4_eco_delays.txt``.
* ``flow/eco_apply.tcl``: in a fresh session that never extracts, the swaps are applied, the fill is
  taken out, the buffers are inserted with every other cell locked (the stage fails if an existing
  cell moves), the split nets lose their wires, the incremental global route gives them guides,
  ``flow/eco_route.tcl`` routes them, and the fill is put back.
* ``flow/eco_route.tcl`` (shared with the functional ECO): before each detailed route it clears the
  guides of every net that has wires, so that the router routes only the nets without wires. It
  mends DRT-1231 and nets left open, runs three router passes, and fails on any marker that touches a
  net it routed.

Two tries were stopped before that:

* With the guides that a fresh session's global route gives to every net, the router began to route
  the whole block again (track assignment of 207,602 vertical wires).
* With the guides cleared but the router's full 64 passes, it read 81 markers after the first pass
  and 54 after the second, then stayed at 54 with a pass every 7 minutes.

The 54 are all Metal Spacing on M1 and M2 between ``VDD`` or ``VSS`` and the 20 clock root nets, which
carry the double-spacing rule of the specification's clock section, near their pins. The router
reported 0 markers on the same wires in the flow's own route (``r20``), and none of them touches a
net that the ECO routed, so the stage lists and counts them and leaves them to sign-off, whose
routing and DRC checks read the kit's rules and pass (``s10``).

Tool lines
----------

::

  Hold ECO: routed, setup 19.47 ps at slow, hold -0.83 ps at fast
  Hold ECO: after 2 swaps, setup 19.47 ps at slow, hold -0.83 ps at fast
  Hold ECO: delay before u_pipe0.u_xfer.write_tile[2]$_DFF_P_/SI, hold -0.83 ps before and -9.55 ps after without the new wires, setup 628.60 ps
  Hold ECO: delay before u_pipe0.u_warp_queue.u_ram.u_macro/wd_in[217], hold 2.91 ps before and 8.68 ps after without the new wires, setup 702.48 ps
  Hold ECO: delay before u_pipe0.u_warp_queue.u_ram.u_macro/wd_in[214], hold 3.92 ps before and 11.18 ps after without the new wires, setup 696.76 ps
  Hold ECO: route attempt 1 on the 6 nets without wires
  [INFO DRT-0157] Number of guides:     37
  Hold ECO: routed, 0 router markers on nets routed here, 54 on nets routed before (.../5_5_eco_drc.rpt)
  Hold ECO: 3 delay buffers placed and routed

The trial reads the port path worse (-9.55 ps), because the split net loses its extracted wire, whose
20 ps of delay helped hold; sign-off reads the routed result.

Figures
-------

========================================  ==================  ==================
Figure (sign-off)                         r20 (s09)           r21 (s10)
========================================  ==================  ==================
Hold at FF, both modes                    -1.4 ps             +5.36 ps
Worst hold endpoint at FF                 scan_in[6] path     close_data[199]
Setup at SS                               +21.9 ps            +21.3 ps
Hold at SS                                +3.6 ps             +25.0 ps
Cells (placed)                            44,688              44,691
Cell area / utilization                   7,644 um2 / 52.43%  7,644 um2 / 52.43%
Existing cells moved                      none                none
ECO stage time (8 threads)                5 min               about 30 min
========================================  ==================  ==================

The router's three passes take most of the stage's time, 7 minutes each over the whole die.
