Detailed route
==============

Two runs from the global route of ``r10``, both on M2 to M7 with M8 and M9 left to the grid.

First run: root rule on 1,213 nets
----------------------------------

``make -f flow/Makefile.flow route`` was stopped by hand 81 minutes in, halfway through the fourth
pass, because it converged too slowly to finish in the time left::

  [INFO DRT-0199]   Number of violations = 23743.     (pass 0, 20 min)
  [INFO DRT-0199]   Number of violations = 6148.      (pass 1, 22 min)
  [INFO DRT-0199]   Number of violations = 5192.      (pass 2, 21 min)
      Completing 50% with 4398 violations.           (pass 3)

After the first pass, 5,075 of the markers were ``Rect Only`` (M2 1,611, M3 645, M4 1,820,
M5 999), and after the third still 3,360. The root rule of ``r10`` had landed on 1,213 clock nets,
most of them the short nets of the balancing chains and of the gated branches. Their double-width
stubs at the cell pins, joined to the vias, make shapes that are not rectangles, which the kit's
rectangle-only rule forbids, and the router kept ripping them up.

Fix: ``flow/cts_repair.tcl`` gives the rule only to nets that run between the builder's own trunk
buffers (``clkbuf_*`` with no ``leaf`` in the name) of ``gpu_clk`` and ``ring_clk``: 20 nets. The
same rule was applied by a scratch script to ``5_1_grt.odb`` of ``r10`` (1,213 rules cleared,
20 set), so the routed database below was not built by the flow from the tree on.

Second run: one pass
--------------------

The ORFS targets from ``do-5_2_route`` to ``do-gds`` were run directly with
``DETAILED_ROUTE_END_ITERATION=0``, so that the database and the GDS exist before the deadline of
this session. The first pass took 9.5 minutes instead of 20, and left 197 ``Rect Only`` markers
instead of 5,075::

  [INFO DRT-0199]   Number of violations = 15835.
  Rect Only            0      6      0     27      0    105      0     59      0      0      0
  Short                0   1677     72    311     13     68      6     31      0      8      1
  eolKeepOut           0   4482      0    392      0    364      0      6      0      0      0

The router stopped there by setting, so the layout is not clean: 15,835 markers, 5,777 of them
``Recheck`` and 5,244 end-of-line keep-out, mostly on M2, which the later passes repair. No antenna
violation was found (``ANT-0002 Found 0 net violations``). ``6_final.odb``, ``6_final.spef`` and
``6_final.gds`` (77 MB, with the fakeram cells empty as the platform allows) were written, with the
M8 and M9 resistances of ``flow/layer_rc.tcl`` set before the final report.

Figures
-------

From ``scripts/flow_report.tcl`` on ``6_final.odb`` with ``6_final.spef``, functional constraints,
one corner a session. The extraction includes the shorts and open patches of a one-pass route.

======================================  ====================  ====================
Figure                                  SS                    FF
======================================  ====================  ====================
Setup WNS / TNS                         +16.6 ps / 0          +190.3 ps / 0
Hold WNS                                +0.1 ps               -4.5 ps
gpu_clk latency, registers and macros   271 to 387 ps         179 to 238 ps
gpu_clk insertion (late arrival)        411 ps                254 ps
gpu_clk skew                            116 ps                59 ps
ring_clk latency                        118 to 133 ps         76 to 88 ps
Cells / cell area                       46,287 / 7,838 um2
Utilization (cells, taps, macros)       50.9%
Wire length / vias                      379,522 um / 523,737
Detailed-route markers                  15,835 (one pass)
======================================  ====================  ====================

Worst setup at SS: ``u_pipe1.u_scanner.grp_tag[0]`` to ``u_pipe1.u_bin_table.close_data[93]``
(+16.6 ps, the tag compare into the close data select), ``warp0_ready`` to the enable of
``u_pipe0.u_warp_queue.u_second_gate.u_icg`` (+22.4 ps) and to the queue macro (+23.2 ps).
Worst hold at FF: the scan input of ``u_pipe0.u_scanner.u_fifo.gen_position[0].next_data[373]``
(-4.5 ps) and ``u_pipe0.u_bin_table.close_data[101]/D`` (-0.3 ps).

Sign-off timing
---------------

``signoff run signoff/trp.toml --only timing`` on this layout (its own extraction, both modes, 484 s)
passed ``parasitics``, ``corners``, ``constrained``, ``exceptions`` and ``sdc``, and failed three::

  FAIL  slack        hold/func/FF: -0.001011 ns, scan_in[5] to
        u_pipe0.u_scanner.u_fifo.gen_position[0].next_data[373]$_DFF_P_/SI; 2 of 24305 endpoints miss
  FAIL  clocks       port_skew/func/SS/gpu_clk: 0.069834 ns (at most 0.05),
        u_pipe0.u_warp_queue.write_pointer[3]$_SDFFE_PN0P_/CLK at 0.3868, mean 0.3169; 9 of 909 over
  FAIL  electrical   slew/func/FF: 30 pins over, worst _56914_/A2 0.3373 ns (at most 0.32);
        port_buffers: scan_in[0], scan_in[2] meet logic with no buffer

Its figures: setup slack +16.6 ps (SS), hold slack -1.0 ps (FF), mean gpu_clk arrival 317 ps at SS,
clock skew 115 ps, port skew 70 ps, clock slew 29 ps. The setup slack equals the flow report's.
The two scan inputs lost their port buffers somewhere between the stitch and the route, so the
stitch must buffer them and the buffers must be kept.

Not run: the rest of the sign-off command on this layout, power and drop, KLayout DRC and LVS.
The flow's stamps were not updated by the second run. Open: a full detailed route with the
trunk-only rule (``make -f flow/Makefile.flow route`` after the tree stage runs again), the
insertion delay and skew targets at SS (``r09``), and hold at FF, which the route's later passes
and a post-route repair must settle.
