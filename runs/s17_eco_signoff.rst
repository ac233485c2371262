Sign-off of the ECO revision on r30
===================================

Run ``s17``: ``signoff run signoff/trp_eco.toml --record`` on the layout of ``r30`` (``make eco-cases``
had run before), then ``make own-checks`` and ``make eco-clock-report`` on it, then
``signoff run signoff/trp_eco.toml --release`` and, on the base revision, ``signoff run
signoff/trp.toml --release``::

  SIGNOFF PASS trp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS trp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      (--release)
  SIGNOFF PASS trp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (--release)

The first ``--release`` run of ``trp_eco`` failed on ``gatesim``, because ``make ci-eco`` ran beside it
and made the ECO tree again, so four gate-level runs found no test case file. The second run, with
nothing beside it, passed, and its ``record`` check finds the figures within 2% of the ``--record``
run's.

The goals pass, utilization among them at 52.4988% (at most 52.5). ``frozen`` finds the clock tree,
pins, pin order and outline of the base, with the 28 new flops under ``except``, and 3 existing
instances moved. The base revision's release run is on the layout ``r21`` that ``make`` built stage by
stage, the same as ``s10``, and its ``record`` check finds the figures within 2% of ``s10``'s.

One own check fails on the ECO revision::

  x_after_reset: warp0_valid is x at 60.0 ns
  x_after_reset: at 336 ns 300 samples, 277 unknown; outputs 1010x00 (xfer0_ready xfer0_pass_ack xfer1_ready xfer1_pass_ack warp0_valid warp1_valid ring_out_valid)
  x_after_reset: FAIL

``warp0_valid`` turns unknown 20 ns after both resets are released, in the four-state simulation of
the final netlist. The same check passed on ``r26`` (``s14``), whose patch was not mapped again for
area and whose base cells kept their sizes, and ``equiv`` proves this netlist equal to the RTL in two
states. A probe of the same simulation (the outputs of pipe 0's 14 new flops, printed each
nanosecond from 56 ns) shows the count reaching 15 at 57 ns and ``starve_pick[0]`` turning unknown at
58 ns, when the choice is loaded, while the other nine choice flops stay low. From 60 ns the count
is unknown too, through ``close_valid``. The choice of entry 0 is low after reset in two states
whatever the flops without reset hold. A second probe printed every net of that flop's D cone at
57.9 ns::

  x eco__11337_ = AOI211x1 A1:older[20]=x A2:eco_area_net441=0 B:eco_area_net432=0 C:eco_area_net490=x
  x eco_area_net490 = OR5x1 A:_00337_=x B:eco_area_net486=x C:0 D:0 E:0
  x _00337_ = QN of u_pipe0.u_bin_table.entry_fill[0][0], a flop without reset

The area-mapped OR5 reads the fill flop of entry 0 directly, so no gate of the cone holds a known
value from a reset flop ahead of it, and the unknown reaches the choice flop. The copied gates of
``r26`` passed the same check. It is a four-state pessimism of the mapped structure, not a difference
in two states (``equiv`` passes), but the check fails and the revision is not signed off. Both
probes were testbench modules added by hand for this run and are not in the repository. The miss stands in ``signoff/pending``, and the ECO revision is not signed off. The scan
shift, SLVT share (6.66%), ECO room and clock checks pass.

=============================  =========================  =========================
Figure                         s14 (r26)                  s17 (r30)
=============================  =========================  =========================
Verdict                        OPEN, 28 passed            PASS, 29 passed
Setup at SS / TT / FF (func)   +18.6 / +142.5 / +204.8    +10.9 / +139.8 / +205.2 ps
Hold at SS / TT / FF           +23.9 / +13.3 / +4.0 ps    +24.7 / +13.2 / +4.5 ps
Clock-pin slew at TT           45.7 ps                    43.6 ps
Clock skew / port skew         52.1 / 27.3 ps             52.6 / 28.3 ps
Power / IR drop                75.5 mW / 0.73%            75.4 mW / 0.73%
Cells added / moved / resized  2,129 / 1 / 13             1,456 / 3 / 1,881
Utilization                    52.71%                     52.4988%
Own checks                     pass                       x_after_reset fails
=============================  =========================  =========================

``make eco-clock-report``: insertion delay 301.4 to 304.4 ps and skew 69.2 to 70.4 ps at SS, leaf
arrivals moved by +4.3 to +12.3 ps, ``warp0_valid`` setup 103.9 to 53.1 ps and ``warp1_valid``
136.1 to 60.0 ps. The recovery sized cells down on those paths, so both fell by about 50 ps, and both
still hold.

``make views VIEWS_REVISION=trp_eco`` wrote the views of ``r30``, and ``scripts/check_views.py``
failed on them::

  check_views: FAIL trp_eco_FF_min.lib: scan_out[0] cell_fall at 3.0 fF: 278.64, not between 0 and the FF view's 267.75

The views of ``r26`` passed the same check. This was not traced.
