Global route
============

Run ``r10``: ``make -f flow/Makefile.flow grt``, which built the tree again with the corrected root
rule (1,213 root nets: the H-tree trunk and the balancing chains, none with a register, gate or
macro load) and then routed globally with the stock settings (layer adjustment 0.25 on M2 to M7,
clock nets on M4 to M7). The tree stage took 308 s and global route 314 s, 127 s of it in pin
access.

There was no overflow in the first pass or after the repairs::

  M2              723096        197540           27.32%             0 /  0 /  0
  M3              983471        239301           24.33%             0 /  0 /  0
  M4              754829        142363           18.86%             0 /  0 /  0
  ...
  Total          4608286        661661           14.36%             0 /  0 /  0

The pin channels and the east edge, the two risks of the floorplan, did not overflow. With the
global-route parasitics the repair found 66 setup endpoints (worst -36.2 ps, the bin table's close
data) and 67 hold endpoints (worst -5.3 ps at ``u_pipe0.u_tag_buffer.u_ram_b1_s0.u_macro/wd_in[44]``),
and ended at +3.2 ps of setup with 54 buffers and 74 hold buffers. Timing was close enough to
start detailed routing.

======================================  =================  =================
Figure                                  r09 (tree)         r10 (global route)
======================================  =================  =================
Flow's setup worst slack, both corners  +4.8 ps            +3.2 ps, TNS 0
Overflow                                not routed         0
Cells / cell area                       46,158 / 7,827     46,287 / 7,838 um2
Utilization                             50.9%              50.9%
SLVT share of cells                     not counted        12.0% (5,532)
======================================  =================  =================

Measured with ``scripts/flow_report.tcl`` on ``5_1_grt.odb`` (placement parasitics, M5 clock RC,
one corner a session): setup WNS +14.2 ps at SS, hold WNS -2.8 ps at FF on
``u_pipe1.u_tag_buffer.u_ram_b0_s1.u_macro/wd_in[49]``. That macro is clocked last of the 14 (380 ps
at SS, 260 ps at FF), so its write data lost the lead that the others have. Clock figures are
unchanged from ``r09`` (insertion 431 ps, skew 118 ps at SS).

Not checked here: the shift mode in the flow's own report, and the congestion map, which global
route wrote no file for because nothing overflowed.
