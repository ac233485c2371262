Clock tree from the south-west pin
==================================

Run ``r09``: ``make -f flow/Makefile.flow cts`` on the placement of ``r08``, with
``flow/cts_setup.tcl`` before the builder (M5 clock RC, macro clock pins taken off) and
``flow/cts_repair.tcl`` after it (constraints read again, ungated registers balanced, macros hung
on the register tree, setup and hold repair at both corners, root rules). The stage took 308 s.

Trials
------

Six trial trees were built on the placements of ``r07`` and ``r08`` in scratch sessions, each
measured at SS before repair (latency is the mean of early and late arrival at each pin):

=====================================================  ==============  ===========  ==========
Builder settings                                       ungated (ps)    gated (ps)   macros (ps)
=====================================================  ==============  ===========  ==========
LVT buffers, stock balancing                           420 to 631      372 to 456   401 to 606
SLVT buffers                                           374 to 547      332 to 408   383 to 632
SLVT, ``-delay_buffer_derate 0.01``                    413 to 543      338 to 399   403 to 615
SLVT, clusters of 12 within 30 um                      415 to 535      332 to 397   382 to 517
SLVT, ungated registers behind 8 regional buffers      233 to 974      773 to 979   800 to 929
SLVT, ``-no_insertion_delay``                          257 to 292      307 to 397   318 to 350
=====================================================  ==============  ===========  ==========

With insertion delays on, the builder puts the 202 clock gates on a tree of their own ("Clock net
gpu_clk for macros has 202 sinks") and the 1,560 ungated registers on another, then delays the
register tree to match (``CTS-0036 inserted 35 delay buffers``, a chain of five BUFx12 worth 110 ps
at its root). It overshoots, so the ungated registers came last. With ``-no_insertion_delay`` one
tree ends at the gates and the ungated registers alike, and each gated register comes one gate and
its own small tree (two or three levels) later. ``flow/clock_balance.tcl`` then puts a chain of
BUFx4 on the ungated loads of each leaf net, sized to the median arrival of the gated registers
(220 leaf nets, 873 buffers). Mean insertion with LVT buffers was 416 ps, so the tree uses SLVT.

The macro clock pins join the register tree where the arrival, plus an M5 wire estimate, is nearest
to 40 ps ahead of the registers' mean (``flow/macro_clock.tcl``). Their first placement picked
points 70 to 150 um away, whose load delayed whole branches (macros at 401 to 606 ps), so the
distance now weighs 0.5 ps/um in the choice.

Repair
------

::

  [INFO RSZ-0094] Found 2 endpoints with setup violations.
  [INFO RSZ-0046] Found 1401 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 773 hold buffers.

The database holds 2,289 hold cells afterwards, all HB4xp67 (freed for this repair only): 244 on
scan inputs, 627 on other D pins, 1,308 in logic ahead of macro inputs and D pins, 109 in chains.
The hold margin is 5 ps from the tree on, because a scan link inside one leaf holds by about 16 ps
at FF with ideal clocks and a 15 ps margin would have buffered about half of the 11,383 links.

Figures
-------

From ``scripts/flow_report.tcl`` on ``4_cts.odb``, one corner a session, placement parasitics with
M5 clock RC, functional constraints:

======================================  ==============  ============  ===========
Figure                                  r05 (trial)     r09 SS        r09 FF
======================================  ==============  ============  ===========
Setup WNS / TNS                         -86.7 / -3918   +3.4 / 0      +189.8 / 0
Hold WNS                                not measured    +21.4         -2.4
Hold cells                              5,520 BUFx2     2,289 HB4     
gpu_clk latency, registers and macros   not measured    288 to 405    181 to 260
gpu_clk insertion (late arrival)        not measured    430           275
gpu_clk skew                            not measured    117           80
ring_clk latency                        not measured    129 to 141    79 to 87
Cells / utilization                     54,901 / 53.0%  46,158 / 50.9%
======================================  ==============  ============  ===========

Worst setup paths at SS: the bin table's tag compare into the close data
(``u_pipe1.u_scanner.grp_tag[6]`` to ``u_pipe1.u_bin_table.close_data[93]``, +3.4 ps), the queue
read pointer into the enable of ``u_pipe0.u_bin_table.g_entry[6].u_entry_gate.u_icg`` (+5.6 ps)
and ``warp0_ready`` into the queue macro (+13.5 ps).

Open: insertion delay (430 ps against 350) and skew (117 ps against 80) miss at SS. The gated
branches add a gate and two or three buffer levels to a top tree of about 240 ps from the
south-west corner. The root rule of this run also landed on every clock net, because the test for a
root net counted registers by ``isSequential``; the next run names buffers instead.
