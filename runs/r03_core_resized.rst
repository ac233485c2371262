Ten open warps on a resized core
================================

Run ``r03``: ``scripts/ci_flow.sh`` with ``OPEN_WARPS`` = 10 (``r02``) on a core derived again from
the cell area measured in ``r01``.

Core size
---------

The plan's method is kept: 52% of the core on the routed layout, with the cells growing about 16%
from placement to routing, and 11,539 um2 of macros. The measured placement area, scaled by synthesis
from 8 to 10 open warps, is about 7,250 um2 with taps, so the routed layout needs about
(7,250 x 1.16 + 11,539) / 0.52 = 38,365 um2 of core. At 1.25:1 and on the site (0.054 um) and row
(0.27 um) grid, the core is 219.024 x 175.230 um, inside a die of 223.344 x 179.550 um. The tag rows
keep their 15 um start, 10.8 um pin channels and 2.16 um gaps, so the extra width goes to the gap
between the tag rows and the queue macros, and the extra height to the center band. The pin spans in
``flow/pin_order.cfg`` moved with the edges.

Results
-------

The flow took 534 s to placement and the whole check 651 s. Every floorplan and scan check passed::

  ok:   core aspect ratio 1.250
  ok:   utilization 48.9% (cells 7238 um2, macros 11539 um2)
  ok:   8 chains of 1553 1553 1554 1553 1554 1553 1554 509 flops, one clock each, every scan flop on a chain

The sign-off early run failed only its ``sdc`` check, for want of the port drivers, loads and scan
and shift budgets in the sign-off configuration (see ``r01``). Once the configuration had them, the
same database gave ``SIGNOFF PARTIAL`` with lock, placement, constrained, exceptions and sdc passed,
and the check passed in 110 s without rerunning a stage.

===========================  ===================  ===================
Figure                       r01 (8, 208 x 166)   r03 (10, 219 x 175)
===========================  ===================  ===================
Cells at synthesis           38,780               40,079
Placed cells (no taps)       39,316               40,477
Logic cells (no buffers)     35,677               36,956
Flops                        10,431               11,385
Cell area at placement       6,733 um2            7,083 um2
Utilization at placement     53.3%                48.9%
Setup WNS / TNS at SS        +97.2 / 0 ps         +87.8 / 0 ps
===========================  ===================  ===================

Worst paths at the slow corner (functional constraints, ideal clocks)::

  Startpoint: u_gpu_reset.u_stage2
  Endpoint: warp0_valid (output port clocked by gpu_clk)                      87.8   slack (MET)
  Startpoint: u_pipe0.u_scanner.grp_tag[9]$_DFF_P_
  Endpoint: u_pipe0.u_bin_table.close_data[178]$_DFF_P_                       88.4   slack (MET)

The first is the reset gate of the warp link: the synchronizer sits near ``gpu_rst_n`` in the
south-west, and its output crosses the die to the AND gate at the east edge (three placement
buffers, 382 ps against the 470 ps that the 500 ps budget leaves). The second is the bin table's tag
compare (XOR, OR4, OR5, OR5), hit and entry select (AND4, AND4, AOI221), a fanout of 57 and the close
data select (OA33, OA211, OA211, AND3, AOI21). The other three of the five worst are the same path
to close_data bits 187, 179 and 185 (92.2 to 92.6 ps).

Hold was not judged, because no clock tree was built. Global routing, and so overflow, was not run.
