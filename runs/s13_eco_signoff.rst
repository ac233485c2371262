Sign-off of the ECO revision on r25
===================================

Run ``s13``: ``make eco-cases``, then ``signoff run signoff/trp_eco.toml --record`` on the layout of
``r25``, then ``make own-checks`` on it. Before the run, the ``signoff/pending`` rows of the clock
gate swap, the clock pin slew and the scan enable slew were taken out, and the utilization row
stayed::

  SIGNOFF FAIL trp_eco (not signed off): 27 passed; failed: clocks; open: goals; not applicable:
  antenna, rebuilt, levels, faults, record
  fail slew/func/TT: 61.015 ps (at most 60), u_pipe1.u_bin_table.starve_pick[9]$_SDFF_PN0_/CLK;
  1 of 11413 pins over
  fail utilisation_pct/max: 52.712 (at most 52.5)

``frozen`` passes, so the clock tree, pins, pin order and outline are those of the base, and
``electrical`` passes with the new scan enable buffers. Every simulating check ran with the ECO test
cases in place: ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``rtl`` pass, and so do
``equiv``, ``power`` (75.5 mW) and ``ir`` (0.73% on VSS, 0.68% on VDD).

The one clock pin over the limit is ``starve_pick[9]`` of pipe 1, 69 um from the driver of its leaf
``balance_64_net7042`` (``runs/r25_eco_leaves_and_hold.rst``). Utilization is 52.71%, up from 52.70%
in ``s12`` by the 76 delay buffers.

=============================  ===================  ===================
Figure                         s12 (r24)            s13 (r25)
=============================  ===================  ===================
Setup at SS (func)             +25.2 ps             +15.0 ps
Setup at FF (func)             +202.0 ps            +206.4 ps
Hold at SS / TT / FF           +21.6 / +12.0 / +3.7 ps   +24.9 / +12.8 / +6.3 ps
Clock gate swaps (frozen)      1                    0
Clock-pin slew at TT           60.2 ps, 2 pins      61.0 ps, 1 pin
Slew at SS                     0.324 ns, 9 pins     pass
Clock skew / port skew         not recorded         53.7 / 28.7 ps
Utilization                    52.70%               52.71%
=============================  ===================  ===================

The worst setup path at SS runs from ``u_pipe0.u_scanner.grp_tag[2]`` to
``u_pipe0.u_bin_table.close_data[52]`` through the patch. The worst hold at FF is +6.3 ps in both
modes, so the requested 5 ps are left.

The own checks pass on ``r25``: the scan shift through every chain, no unknown output after reset,
and the layout targets, with ``gpu_clk`` insertion 303.9 ps and skew 71.3 ps at SS, an SLVT share
of 9.41%, and 1,873 and 2,131 um2 of free rows beside the close registers. ``make views
VIEWS_REVISION=trp_eco`` wrote the ECO revision's views from this layout, and their check passed.
