Clock gates beside their registers
==================================

Run ``r12``: ``make cts`` on the placement of ``r08``, with ``flow/gate_clone.tcl`` and the
macro clock buffers added to the tree stage. The stage took 283 s.

Cause
-----

In ``r09`` the builder gave each of the 202 clock gates a tree of its own, two levels below a
gate with 24 registers and three below the queue, FIFO and input gates with 200 to 345. Measured
on the ``r09`` database at SS before the route::

  u_pipe0.u_bin_table.g_entry[4].g_slot[6].u_slot_gate.u_icg  n= 24 clk=248 gclk=270 reg=317..317
  u_pipe0.u_scanner.u_fifo.gen_position[1].u_gate.u_icg       n=340 clk=250 gclk=272 reg=360..368
  u_pipe0.u_scanner.u_s1_gate.u_icg                           n=217 clk=270 gclk=295 reg=378..393

The ungated registers were then delayed to the median of the gated ones (357 ps), so the whole
block was clocked late, and the big gates set the skew.

Fix
---

Before the tree is built, ``flow/gate_clone.tcl`` splits the registers of each gate into groups of
at most 24 by halving along the wider side, and gives each group a copy of the gate (same clock,
enable and test enable) at the group's centre. Every gate becomes ``ICGx4_ASAP7_75t_SL`` and
drives its group with no buffer between. The builder gets ``-clk_nets {gpu_clk ring_clk}``, so
only the root nets get a tree, and gates and ungated registers are its sinks alike. 202 gates
became 400.

A first trial of this (``t1``, a scratch variant from the same placement) still reached 363 ps.
Its latest registers sat behind a level-5 tree net with 88 fF and an 84 ps slew: three tag macros
had been hung on it, each with 25 fF of pin and 40 um of wire. ``flow/macro_clock.tcl`` now puts a
``BUFx8_ASAP7_75t_SL`` of its own at the chosen tree point for each macro.

Figures
-------

From ``scripts/flow_report.tcl`` on ``4_cts.odb``, one corner a session, placement parasitics with
M5 clock RC, functional constraints. Insertion here includes the 5% late derate.

=====================================  ==============  ==============  ============
Figure                                 r09 SS          r12 SS          r12 FF
=====================================  ==============  ==============  ============
Setup WNS / TNS                        +3.4 / 0        +3.1 / 0        +202.6 / 0
Hold WNS                               +21.4           +18.7           +2.3
gpu_clk latency, registers and macros  288 to 405      268 to 326      174 to 221
gpu_clk insertion (late arrival)       430             348             235
gpu_clk skew                           117             57              48
Balance buffers / hold cells inserted  873 / 773       431 / 316
Cells / cell area (um2)                46,158 / 7,827  43,329 / 7,469
Utilization                            50.9%           49.9%
=====================================  ==============  ==============  ============

Without derate, the trial ``t2`` (same inputs as ``r12``) gave 272 to 332 ps at SS over the
10,890 gpu_clk sinks, a skew of 59 ps. The hold repair of the tree stage found 1,122 endpoints
and inserted 316 cells (``r09``: 1,401 and 773).

Open: the macro clock pins' slew at SS on placement parasitics is 47 to 152 ps. Sign-off judges
clock-pin slew at the typical corner on the extracted layout, where ``s02`` read 29 ps at most.
