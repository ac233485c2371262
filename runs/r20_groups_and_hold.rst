Gate groups of 24 and hold to 9 ps
==================================

Run ``r20``: the flow from the clock tree to GDS on the placement of ``r19``, with two changes that
aim at the 52.72% utilization of ``s08``:

* clock-gate groups of at most 24 registers within 24 um (``flow/gate_clone.tcl``), because groups of
  16 had left the clock-pin slew at 32.7 ps at TT, far under 60 ps, for 739 gates;
* hold repaired to 9 ps at the global route (``flow/route_setup.tcl``) instead of 11 ps.

Tool lines
----------

::

  Clock tree: 202 clock gates, 415 copies added, groups of at most 24 within 24.0 um
  Route setup: clock-pin slew 51.5 ps at SS behind u_pipe0.u_scanner.u_fifo.gen_position\[2\].u_gate.u_icg_clone2
  [INFO RSZ-0032] Inserted 877 hold buffers.
  Total          4387073        650540           14.83%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  Hold ECO: routed, setup 19.47 ps at slow, hold -0.83 ps at fast
  Hold ECO: after 2 swaps, setup 19.47 ps at slow, hold -0.83 ps at fast

Figures
-------

==================================  ================  ================
Figure                              r19 (s08)         r20 (s09)
==================================  ================  ================
Gates and copies                    739               617
Hold buffers at the global route    1,710             877
Setup at the global route (SS)      +19.4 ps          +8.0 ps
Setup after routing (SS)            +42.4 ps          +19.5 ps
Hold after routing / ECO (FF)       +3.47 / +5.81 ps  -0.83 / -0.83 ps
Design area                         19,442 um2        19,337 um2
==================================  ================  ================

The area fell by 105 um2 and utilization came within the goal (52.43% in ``s09``). The global route
lost 11 ps of setup against ``r19``, with fewer copies each nearer its flops' old centre, and
detailed routing gave it back. The worst hold endpoint after routing is the scan input of
``u_pipe0.u_xfer.write_tile[2]``, launched from the port ``scan_in[6]`` through its port buffer.
The hold ECO swaps only a launching clock gate, so it could not touch it. The swaps it made lifted two
endpoints at the write data of pipe 0's queue macro (from under 5 ps to 5.35 and 5.55 ps) and left
two others at 2.91 and 3.92 ps, where the swap would have cost another endpoint.

A fix for the port path is a delay cell behind the port buffer, placed and routed by the ECO
stage, or a hold margin for port paths alone at the global route. Neither was run.
