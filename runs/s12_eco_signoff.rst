Sign-off of the ECO revision with the tap fix
=============================================

Run ``s12``: ``signoff run signoff/trp_eco.toml --record`` on the layout of ``r24``, with
``make own-checks`` and ``make eco-clock-report`` beside it. The ECO test cases in
``build/eco/tree/tests/cases/eco`` had not been generated before the run (``make signoff`` runs
``make eco-cases`` first, this run did not), so every check that simulates failed on a missing case
file::

  SIGNOFF FAIL trp_eco (not signed off): 16 passed; failed: design, bench, coverage, mutants, equiv,
  rtl, power, ir, electrical, goals; open: gatesim, frozen, clocks

After ``make eco-cases``, ``signoff run ... --only design,bench,coverage,mutants`` passed all four
(out ``build/signoff/s12-function``). A run of ``--only gatesim,power,ir,rtl`` with the cases
(out ``build/signoff/s12-gates``) passed every item of the four but their stale pending rows: the
gate-level bench passes on the synthesized and the final netlist, power is 75.5 mW and the static
drop 0.73% (5.10 mV). The rows were removed. No single run of the whole configuration with the cases
in place was made.

The tap fix works where the proofs look. ``equiv`` and ``rtl`` find nothing to fail, and fail only
on their ``signoff/pending`` rows from s11, which nothing now needs, and ``power`` likewise. The
rows were removed.

==========================  ===========================  ===========================
Figure                      s11 (r23)                    s12 (r24)
==========================  ===========================  ===========================
equiv                       14 pipe 0 registers differ   pass
rtl                         3,998 registers differ       pass
Setup at SS / FF (func)     +18.7 / +206.7 ps            +25.2 / +202.0 ps
Hold at SS / TT / FF        +22.1 / +12.6 / +2.1 ps      +21.6 / +12.0 / +3.7 ps
Clock-pin slew at TT        63.4 ps, 4 pins              60.2 ps, 2 pins
Clock gate swaps (frozen)   3                            1
Slew at SS                  pass                         0.324 ns at 9 scan enable pins (at most 0.32)
Utilization                 52.70%                       52.70%
Existing cells moved        2                            3
==========================  ===========================  ===========================

Still failing, each in ``signoff/pending``: the one clock gate swap (``frozen``), clock-pin slew at
TT on pipe 1's leaf ``balance_179_net7157`` (``clocks``), slew at SS on the scan enable pins of
pipe 0's new flops (``electrical``, new in this run), and utilization (``goals``). Hold at FF is
+3.7 ps, under the requested 5 ps.

The own checks pass on r24: the scan shift through every chain, no unknown output after reset, and
the layout targets. The clock leaf report gives ``gpu_clk`` insertion 301.4 to 301.7 ps and skew
69.2 to 68.6 ps at SS, and ``warp0_valid`` setup 103.9 to 105.5 ps and ``warp1_valid`` setup 136.1
to 104.6 ps, before and after the ECO.
