First placement of the real RTL
===============================

Run ``r01``: ``scripts/ci_flow.sh`` on the first complete RTL, ``OPEN_WARPS`` = 8, on the planned core of
208.008 x 166.050 um (die 212.328 x 170.370 um). The flow ran through synthesis, floorplan, scan swap,
global placement, stitching, repair and detailed placement in 638 s, and the whole check took 739 s.

Timing at the slow corner met the placement target by a wide margin (``flow_report.tcl``, functional
constraints, 5% derates, 30 ps setup uncertainty, ideal clocks)::

  FIGURE setup_wns_ps 97.2
  FIGURE setup_tns_ps 0.0
  Startpoint: warp0_ready (input port clocked by gpu_clk)
  Endpoint: u_pipe0.u_warp_queue.write_pointer[6]$_SDFFE_PN0P_

Three things failed, and each decided a change.

Utilization. The floorplan check reported::

  FAIL: utilization 53.3% (cells 6877 um2, macros 11539 um2), outside 44 to 52% at placement

The plan's core assumed about 5,500 um2 of cells at placement. The real design placed 6,877 um2 with
taps, mostly because of its 10,431 flops (SDFHx1 after the swap). With the plan's growth of about 16%
to routing, the routed layout would stand near 57%, against the 52% limit. The core was therefore
derived again from the measured area (see ``r03``).

Shift constraints in OpenSTA. The shift report found 9,900 unconstrained endpoints, every register
behind a clock gate and the scan outputs they drive. With ``scan_en`` held at 1 the gates' SE pins
are at 1, and OpenSTA then passes no clock edge through the ICG. The functional and flow constraints
had no problem. The CI check now looks for unconstrained endpoints in ``func`` and ``flow`` only and
checks shift for names that match nothing, while sign-off's early run judges the shift endpoints
(its ``constrained`` check passed 19 of 19 items).

Sign-off early run. ``sdc`` failed 8 of 21 items, because the sign-off configuration gives no driver
or load for the ports, no budget for the scan ports in ``func`` and none for any port in ``shift``::

  fail driver/func: gpu_clk, gpu_rst_n, ring_clk and 474 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
  fail input_delay/shift: ring_in_data[0], ring_in_data[10], ring_in_data[11] and 470 more: no [[timing.port]] gives input_ns

A copy of the configuration with three ``[[timing.port]]`` entries (driver ``BUFx4_ASAP7_75t_L`` and
3 fF on every port, 0.2 ns on the scan ports in ``func``, 4 ns on every port in ``shift``) and the
synthesis netlist at ``1_2_yosys.v`` passed lock, placement, constrained, exceptions and sdc on the
same database (SIGNOFF PARTIAL). The configuration itself is not changed by the flow.

===========================  ================
Figure (r01)                 Value
===========================  ================
Cells at synthesis           38,780
Placed cells (no taps)       39,316
Logic cells (no buffers)     35,677
Flops                        10,431
Cell area at placement       6,733 um2
Utilization at placement     53.3%
Setup WNS / TNS at SS        +97.2 ps / 0 ps
===========================  ================

The RTL changed again a few minutes after this synthesis (scanner, quad FIFO, transfer), so the cell
counts of ``r01`` are not comparable with those of ``r02``. Hold was not judged, because the clock
tree was not built.
