Sign-off of r21
===============

Run ``s10``: ``signoff run signoff/trp.toml --record`` on the layout of ``r21``, which the committed
flow builds, then ``make own-checks``. The sign-off run took 14.5 minutes with the own checks.

Result
------

``SIGNOFF PASS trp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
The own checks pass: scan shift through all eight chains, no unknown control output after reset,
SLVT share 9.09%, ECO room 1,937 and 2,164 um2, ``gpu_clk`` insertion 301.4 ps and skew 69.2 ps at SS.

A first run on the same layout failed only because the two pending rows for the hold miss of ``s09``
no longer had anything under them (``nothing fails under the pending row``). The rows were removed,
and ``signoff/pending`` with them, since it held nothing else.

Figures
-------

=================================  ==================  ==========================
Figure                             s09 (r20)           s10 (r21)
=================================  ==================  ==========================
Setup slack at SS / FF (func)      +21.9 / +206.0 ps   +21.3 / +205.9 ps
Setup slack at TT (func)           not recorded        +144.7 ps
Hold slack at SS / FF (func)       +3.6 / -1.4 ps      +25.0 / +5.36 ps
Hold slack at TT (func)            not recorded        +12.9 ps
Setup / hold slack at FF (shift)   not recorded / -1.4 +798.4 / +5.36 ps
gpu_clk mean latency (SS)          267 ps              267 ps
Clock skew / port skew (SS)        53.2 / 28.0 ps      52.4 / 27.2 ps
Clock-pin slew (TT)                43.2 ps             43.2 ps
Cells / cell area                  44,688 / 7,644 um2  44,691 / 7,644 um2
Utilization                        52.43%              52.43%
Power / IR drop                    75.4 mW / 0.73%     75.4 mW / 0.73%
Routing, DRC, LVS                  clean               clean
=================================  ==================  ==========================

The worst setup path at SS is still ``warp0_ready`` into ``u_pipe0.u_warp_queue.read_pointer[5]``
(+21.3 ps). The worst hold at FF is ``u_pipe0.u_bin_table.close_data[199]`` into the write data of
pipe 0's queue macro (+5.36 ps), which a clock-gate swap lifted in ``r20``. The worst hold at SS and TT
is a scan link inside one clock leaf.
