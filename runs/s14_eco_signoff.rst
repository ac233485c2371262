Sign-off of the ECO revision on r26
===================================

Run ``s14``: ``make eco-cases``, then ``signoff run signoff/trp_eco.toml --record`` on the layout of
``r26``, then ``make own-checks`` and ``make eco-clock-report`` on it::

  SIGNOFF OPEN trp_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
  levels, faults, record
  fail utilisation_pct/max: 52.709 (at most 52.5) [open: ...]

Every check passes but the utilization goal, which stands in ``signoff/pending``. ``frozen`` finds
the clock tree, pins, pin order and outline of the base, with the 28 new flops under ``except``.
``equiv`` proves the final netlist equal to the synthesized ECO netlist at all 11,413 registers,
567 outputs and 1,430 macro inputs, and ``rtl`` passes. The gate-level bench (12 runs on the
synthesized and on the final netlist, four start states each), the power and the IR drop ran with
the ECO test cases. The run took about 10
minutes, with a peak of 10.2 GB, beside the clean-checkout run's ECO detailed route.

=============================  =========================  =========================
Figure                         s13 (r25)                  s14 (r26)
=============================  =========================  =========================
Verdict                        FAIL, 27 passed            OPEN, 28 passed
Setup at SS / TT / FF (func)   +15.0 / +144.4 / +206.4    +18.6 / +142.5 / +204.8 ps
Hold at SS / TT / FF           +24.9 / +12.8 / +6.3 ps    +23.9 / +13.3 / +4.0 ps
Clock-pin slew at TT           61.0 ps, 1 pin over        45.7 ps
Clock skew / port skew         53.7 / 28.7 ps             52.1 / 27.3 ps
Power / IR drop                75.5 mW / 0.73%            75.5 mW / 0.73%
Cells added / moved / resized  not recorded               2,129 / 1 / 13
Utilization                    52.71%                     52.71%
=============================  =========================  =========================

The worst setup path at SS is the base's own, ``warp0_ready`` into
``u_pipe0.u_warp_queue.read_pointer[5]``. The worst hold at FF, in both modes, is
``u_pipe1.u_bin_table.close_data[170]`` into the write data of pipe 1's queue macro, +4.0 ps, so the
requested 5 ps are not left there (``runs/r26_eco_leaves_by_place.rst``).

Utilization stays over the goal. The patch adds 2,006 gates and 28 flops and removes 921 cells, and
the 66 delay buffers add about 0.02 points. Two causes were found. In pipe 0 the patch builds 49 bits
of the close word mux again (about 690 gates), because the base's select of entry 3 is a net whose
function differs from the select outside the reachable states, so no net of equal function exists to
cut at. And 282 of the new inverters only turn a flop's QN into Q. A probe on r25's plan mapped the
patch's 2,004 gates again with ABC for area (``amap`` after ``dch``): 149 um2 against 182 um2, which
would give about 52.62%, still over the goal. That mapping is not part of the flow.

The own checks pass on ``r26``: the scan shift through every chain (1,567 and 1,568 flops on chains
1 and 2), no unknown output after reset, and the layout targets.
Their figures: ``gpu_clk`` insertion 302.3 ps and skew 69.3 ps at SS, an SLVT share of 9.39%, and
1,873 and 2,132 um2 of free rows beside the close registers.
