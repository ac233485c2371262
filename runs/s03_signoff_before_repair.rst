Sign-off trial on the route of r13
==================================

Run ``s03``: ``signoff run signoff/trp.toml -D results=build/flow/results/asap7/trp/noeco
--out build/signoff/noeco -j 6`` (1,498 s), without ``--record``. The layout is the detailed
route of ``r13`` taken straight to fill, the final report and GDS by the flow's own targets
(``do-5_3_fillcell`` to ``do-gds`` in a variant of its own), so the repair stage after routing did
not run. It shows what the repair stage must still mend.

Result
------

``SIGNOFF FAIL``, with 22 checks passed. Routing, DRC and LVS are clean, and setup, hold, slew and
port skew pass. Apart from pending rows that no longer fail, two items miss::

  FAIL  clocks       slew/func/TT: 61.273 ps (at most 60), u_pipe1.u_bin_table.g_entry[3].tile_q[7]$_DFF_P_/CLK;
                     4 of 11385 pins over
  FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3]

The four slow clock pins sit behind clock gates that drive 23 or 24 flops each with no buffer
between (``r12``), the slowest being ``u_pipe1.u_bin_table.g_entry[3].u_entry_gate.u_icg`` with
61.3 ps at TT and 76.8 ps at SS. 27 of the 400 gates give their flops more than 50 ps at TT. The
scan inputs lose their port buffers where the scan stitch connects them.

Figures
-------

================================  ================  ================
Figure                            s02               s03
================================  ================  ================
Setup slack (SS)                  +16.6 ps          +0.3 ps
Hold slack (FF)                   -1.0 ps           +1.0 ps
gpu_clk mean latency (SS)         317 ps            278 ps
Clock skew (sign-off)             115 ps            56.7 ps
Port skew                         69.8 ps           34.4 ps
Clock-pin slew (TT)               29 ps             61.3 ps
Router markers                    9,807             0
DRC markers beyond stock          244               0
LVS                               893 shorts        clean
Cells / cell area                 46,287 / 7,838    43,467 / 7,486 um2
Utilization                       50.9%             50.0%
Power / IR drop                   76.8 mW / 0.88%   74.9 mW / 0.88%
================================  ================  ================

The own check ``scripts/layout_targets.tcl`` on this layout's ``6_final.spef``: gpu_clk insertion
303.3 ps and skew 66.3 ps at SS (limits 350 and 80), SLVT share 9.03%, free rows beside the close
registers 1,682 and 2,098 um2. The setup path of +0.3 ps runs from ``warp0_ready`` through a hold
buffer at the port to the enable of ``u_pipe0.u_warp_queue.u_second_gate.u_icg_clone1``, whose
clock arrives 70 ps ahead of the registers' mean.

Fix
---

``flow/route_repair.tcl`` upsizes to ``ICGx5_ASAP7_75t_SL`` every clock gate whose flops see more
than 50 ps at SS, buffers the bare scan inputs, repairs setup and hold with 5 ps margins, and routes
the block again. The scan scripts, the four-state reset run and the pending file were not run or
changed on this layout.
