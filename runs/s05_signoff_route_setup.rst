Sign-off with the edits ahead of the global route
=================================================

Run ``s05``: ``make signoff`` on the layout of ``r15``, which is ``make final`` from the tree of
``r12`` with ``flow/route_setup.tcl`` ahead of the global route (4 port buffers on ``scan_in[0]``,
``[2]``, ``[3]`` and ``[5]``, 400 clock gates as ``ICGx5_ASAP7_75t_SL``, slew repair to a 10%
margin, which inserted 53 buffers on 27 nets). The global route had no overflow and added 117
hold cells, and the flow's own detailed route reached 0 markers in 7 passes (29 minutes).

Result
------

``SIGNOFF FAIL``, 22 checks passed. Routing, DRC and LVS are clean, and so are slew,
capacitance and port buffers. The own checks passed. Two items miss::

  FAIL  slack   hold/func/FF: -4.5e-05 ns (at least 0), u_pipe1.u_scanner.u_fifo.gen_position[0].next_data[177]$_DFF_P_/QN
                to u_pipe1.u_scanner.u_fifo.gen_position[0].next_data[366]$_DFF_P_/SI; 1 of 24503 endpoints miss
  FAIL  clocks  slew/func/TT: 69.864 ps (at most 60), u_pipe1.u_bin_table.g_entry[3].tile_q[7]$_DFF_P_/CLK; 11 of 11385 pins over

The hold miss is a scan link between two copies of one FIFO clock gate, launched 28 ps before it is
captured, with no cell between. The slew miss lies behind one gate,
``u_pipe1.u_bin_table.g_entry[3].u_entry_gate.u_icg``, whose 23 flops (an entry's valid, tag and
tile registers) are spread over the bin table. It read 61.3 ps as ``ICGx4`` in ``s03`` and 69.9 ps
as ``ICGx5`` here. Every other gate stays at or under 55 ps at TT. A larger gate or a split of the
group needs a new tree and route, which was not run.

Figures
-------

=================================  ================
Figure                             s05
=================================  ================
Setup slack (SS)                   +10.7 ps
Hold slack (FF)                    -0.045 ps
gpu_clk mean latency (SS)          276 ps
Clock skew / port skew             60.3 / 34.2 ps
Clock-pin slew (TT)                69.9 ps
Router markers / DRC beyond stock  0 / 0
Cells / cell area                  43,503 / 7,497 um2
Utilization                        50.0%
Power / IR drop                    74.9 mW / 0.88%
=================================  ================

Own checks: scan shift through all eight chains, no unknown control output after reset, SLVT share
9.02%, gpu_clk insertion 303.6 ps and skew 67.1 ps at SS, 1,680 and 2,095 um2 free beside the close
registers.
