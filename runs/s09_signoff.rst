Sign-off of r20
===============

Run ``s09``: ``make signoff`` on the layout of ``r20``, which the committed flow builds (flow
commit c80c1b6), with ``--record`` into ``runs/signoff.csv``, then the own checks. The sign-off run
took 14 minutes.

Result
------

``SIGNOFF FAIL trp (not signed off): 27 passed; failed: slack``. Routing, DRC, LVS, clocks, goals
(utilization 52.43%, die 38,566 um2), power and IR drop pass. One endpoint misses hold at FF::

  FAIL  slack  fail hold/func/FF: -0.001396 ns (at least 0), scan_in[6] to u_pipe0.u_xfer.write_tile[2]$_DFF_P_/SI;
               1 of 24720 endpoints miss, by 0.001396 ns in all
               fail hold/shift/FF: -0.001396 ns (at least 0), the same path

The miss stands in ``signoff/pending``. The M3 corner spacing of ``s08`` did not come back.

Figures
-------

=================================  ==================  ==================
Figure                             s08 (r19)           s09 (r20)
=================================  ==================  ==================
Setup slack, SS / FF               +35.1 / +208.0 ps   +21.9 / +206.0 ps
Hold slack, SS / FF                +17.4 / +5.8 ps     +3.6 / -1.4 ps
gpu_clk mean latency (SS)          279 ps              267 ps
Clock skew / port skew             48.2 / 27.6 ps     53.2 / 28.0 ps
Clock-pin slew (TT)                32.7 ps             43.2 ps
Sign-off routing markers           1                   0
Cells / cell area                  45,611 / 7,750 um2  44,688 / 7,644 um2
Utilization                        52.72%              52.43%
Power / IR drop                    76.2 mW / 0.73%     75.4 mW / 0.73%
=================================  ==================  ==================

The worst setup path at SS runs from ``warp0_ready`` into ``u_pipe0.u_warp_queue.read_pointer[5]``
(+21.9 ps). After the port path, the worst hold at FF is ``u_pipe0.u_bin_table.close_data[217]`` into
pipe 0's queue macro (+2.9 ps), so about 5 ps of hold at FF is not left on every endpoint.

The own checks passed: scan shift through all eight chains, no unknown control output after reset,
SLVT share 9.09%, ``gpu_clk`` insertion 302.2 ps and skew 69.9 ps at SS, 1,937 and 2,164 um2 of
free rows beside the close registers.
