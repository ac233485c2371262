Sign-off at the final outline
=============================

Run ``s08``: ``make signoff`` on the layout of ``r19`` (die 219.078 x 176.040 um), with
``--record`` into ``runs/signoff.csv``, then the own checks. The sign-off run took 12.6 minutes.

Result
------

``SIGNOFF FAIL trp (not signed off): 25 passed; failed: routing, clocks, goals``. Every timing,
layout and deck check passed but two, and the clock slew of ``s07`` is gone::

  FAIL  clocks   fail pending/slew/func/TT: nothing fails under the pending row trp:clocks:slew/func/TT: remove the row
  FAIL  routing  fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net6815 and
                 u_pipe1.u_bin_table.g_entry[8].g_slot[0].slot_clk_clone1 at 169.731 89.577 um
  FAIL  goals    fail utilisation_pct/max: 52.72 (at most 52.5)

The two pending rows of ``s07`` were removed. The detailed router had reported no marker, so the
corner spacing on M3 between a signal and one gate copy's clock net is a rule that the router does
not hold; it was not traced further in this run. The utilization is 0.72 points over 52%: the
1,710 hold buffers of ``r19`` and its 537 gate copies added about 220 um2 over ``s07``.

The own checks passed: scan shift through all eight chains, no unknown control output after reset,
SLVT share 9.34%, ``gpu_clk`` insertion 305.6 ps and skew 66.3 ps at SS, 1,921 and 2,126 um2 of
free rows beside the close registers.

Figures
-------

=================================  ==================  ==================
Figure                             s07                 s08
=================================  ==================  ==================
Die                                40,101 um2          38,566 um2
Setup slack, SS / FF               +11.3 / +193.6 ps   +35.1 / +208.0 ps
Hold slack, SS / FF                +18.1 / +1.2 ps     +17.4 / +5.8 ps
gpu_clk mean latency (SS)          276 ps              279 ps
Clock skew / port skew             60.3 / 34.2 ps      48.2 / 27.6 ps
Clock-pin slew (TT)                69.9 ps             32.7 ps
Own insertion / skew (SS)          303.6 / 67.1 ps     305.6 / 66.3 ps
Router markers / sign-off routing  0 / 0               0 / 1 corner spacing
DRC markers beyond stock, LVS      0, clean            0, clean
Cells / cell area                  43,503 / 7,497 um2  45,611 / 7,750 um2
Utilization                        50.0%               52.72%
Power / IR drop                    74.9 mW / 0.88%     76.2 mW / 0.73%
=================================  ==================  ==================
