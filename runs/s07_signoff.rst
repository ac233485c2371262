Sign-off of the full flow
=========================

Run ``s07``: ``make signoff`` from the tree of ``r12``: the route of ``r15`` and the hold ECO of
``r17``, whose swaps (two launching clock gates to ``ICGx5_ASAP7_75t_L``) a session of its own
applied to the filled database as the flow wrote it (``flow/eco_apply.tcl``). The sign-off run
took 10 min 50 s with ``--record``, and the own checks ran after it.

Result
------

``SIGNOFF OPEN trp (not signed off): 27 passed; open: clocks``. Routing, DRC and LVS are clean
(the 3 nm stubs of ``s06`` are in the GDS again), and setup, hold, slew, port buffers, port skew,
power and IR drop pass. The one open item is listed in ``signoff/pending``::

  OPEN  clocks  slew/func/TT: 69.864 ps (at most 60), u_pipe1.u_bin_table.g_entry[3].tile_q[7]$_DFF_P_/CLK;
                11 of 11385 pins over

The own checks passed: scan shift through all eight chains, no unknown control output after reset,
SLVT share 9.02%, gpu_clk insertion 303.6 ps and skew 67.1 ps at SS, and 1,680 and 2,095 um2 of
free rows beside the close registers.

Figures
-------

=================================  ==================  ==================
Figure                             s02                 s07
=================================  ==================  ==================
Setup slack, SS / FF               +16.6 / +188.2 ps   +11.3 / +193.6 ps
Hold slack, SS / FF                +3.1 / -1.0 ps      +18.1 / +1.2 ps
gpu_clk mean latency (SS)          317 ps              276 ps
Clock skew / port skew             115 / 69.8 ps       60.3 / 34.2 ps
Clock-pin slew (TT)                29 ps               69.9 ps
Own insertion / skew (SS)          391.6 / 116.7 ps    303.6 / 67.1 ps
Router markers                     9,807               0
DRC markers beyond stock           244                 0
LVS                                893 shorts          clean
Cells / cell area                  46,287 / 7,838 um2  43,503 / 7,497 um2
Utilization                        50.9%               50.0%
Power / IR drop                    76.8 mW / 0.88%     74.9 mW / 0.88%
=================================  ==================  ==================

Open: the clock slew behind ``u_pipe1.u_bin_table.g_entry[3].u_entry_gate.u_icg``, whose 23 flops
are spread over the bin table. The hand-off views of this layout were written and checked with
``make views`` (``check_views: PASS``).
