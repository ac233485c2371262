Base layout of the repaired RTL
===============================

Run ``r43`` is the base revision ``trp`` laid out again from the RTL of commit ``89fb2f6``, which
mends two faults that all three levels share: the group stream lost a cycle when a link stall led
into catch-up, and the control word crossed into ``gpu_clk`` as two independent bits. The flow,
constraints, outline and limits are those of ``r21``; only the RTL changed (the constraints'
comments on the control bits changed with it). ``make final`` built it stage by stage in the
working checkout, at 8 threads, and ``signoff run signoff/trp.toml --record`` on it is ``s33``.

Why a new layout and not a metal ECO
------------------------------------

The scanner's change adds a term to ``scan_credit_soon`` that reads ``grp_ready``, and the ring
node gains two registers and their step logic, so both faults change cells in the logic of both
pipes and of the ring node. The routed ``r21`` database was not on the machine that ran ``r43``,
so an ECO of it would have needed ``r21`` rebuilt first (about 70 minutes of flow, the detailed
route among them) before the edit. A new run takes the same time and gives a layout whose
netlist is the RTL's own synthesis.

Stages
------

================== ======================================================================
Stage              Result
================== ======================================================================
Synthesis          40,287 cells (``r21``: 40,065)
Placement          worst setup +70.4 ps at SS with ideal clocks, utilization 50.95%
Clock tree         291 hold buffers
Global route       470,956 um, no overflow; setup +38.05 ps, hold +8.98 ps at FF (705 hold buffers)
Detailed route     379,838 um, 0 violations
Hold ECO           3 clock gates to LVT, 1 delay buffer (session 1 stopped on DRT-1231 at
                   ``u_counter_link.hold[58]``, session 2 routed); setup +48.9 ps, hold +5.92 ps
================== ======================================================================

The figures are the flow's own logs and reports (``build/flow/logs/asap7/trp/base``).

Sign-off
--------

``s33`` gives SIGNOFF PASS with 28 checks (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable): setup +48.4 ps at SS and +219.9 ps at FF, hold +25.2 ps
at SS and +5.92 ps at FF, port skew 28.7 ps, clock-pin slew 47.3 ps at TT, static drop 0.73%,
utilization 52.393%, die 38,566 um², 44,457 placed cells, 379,839 um of wire, 75.5 mW on the
workload at TT, bench 16 runs with 256 cycles a tile and ``pass_ack`` 11 cycles after the last
beat, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20. The own checks pass:
scan shift, no unknown output after reset, insertion 304.1 ps and skew 68.57 ps at SS, SLVT share
14.54%, ECO room 1,710 and 1,893 um² beside the close registers.

The setup slack at SS is 27.1 ps better than ``r21``'s +21.3 ps; the worst path is an input path
at the east edge, ``warp1_ready`` to a clock gate enable of pipe 1's queue. The least hold at FF
is a scan link in pipe 1's quad FIFO. The SLVT share rose from 9.09% to 14.54%: the flow's repair took
more SLVT cells on this placement, within the 35% limit.

Ring-side cells
---------------

``make ring-report`` on ``r43`` (placed, globally routed and routed, at SS and FF): as in ``r21``,
the placer puts both pipes' counters, the hold register and the copy in one block in pipe 1's
half, between x = 101 and 179 um and from the south edge to y = 90 um. Routed at SS, the scanner
to bin table paths have +95.7 ps (pipe 0) and +117.5 ps (pipe 1), and the bin table loop
+131.3 ps and +154.6 ps; at FF the least hold on these classes is +6.9 ps.
