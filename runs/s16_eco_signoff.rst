Sign-off of the ECO revision on r28, stopped
============================================

Run ``s16``: ``make eco-cases``, then ``signoff run signoff/trp_eco.toml --record`` on the layout of
``r28`` with its 137 SLVT swaps, with the utilization row taken out of ``signoff/pending``. The
electrical check failed::

  FAIL  electrical   1 of 13 items passed, 182 s
          fail slew/func/SS: 11163 pins over; worst _47270_/A 0.6389 ns (at most 0.32), _47271_/A1 0.6389 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst _46798_/Y 50.17 fF (at most 46.08)
          fail slew/func/FF: 90 pins over; worst _47270_/A 0.3609 ns (at most 0.32), _47271_/A1 0.3608 ns (at most 0.32)

The area recovery of ``r28`` reads setup slack alone, and the buffers of the scan enable and reset
trees have no timed path, so it sized them down to BUFx2: 18 BUFx24, 22 BUFx16f, 75 BUFx6f and 261
BUFx5 among them. Those 40.9 um2 of recovery left 677 ps of slew at the global route, which the
patch stage's own report of slew violators listed and which was not read before the route.

The checks that finished before the run was stopped passed, among them ``slack`` (42 of 42 items,
so setup holds at SS after the swaps), ``frozen``, ``equiv``, ``lvs``, ``power`` and ``routing``.
The run was stopped after 8 minutes to start ``r29``, whose patch stage sizes the recovered drivers
of slow nets up again. The checks still running then (``ir``, ``sdc``, ``exceptions``, ``clocks``,
``constrained``) ended with errors because their OpenROAD was stopped, the goals were not judged,
and no report was written. ``make own-checks`` and ``make eco-clock-report`` were not run on ``r28``.
