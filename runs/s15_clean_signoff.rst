Sign-off from a clean checkout
==============================

Run ``s15``: ``make signoff`` in a fresh clone of commit 2777b1f, with an empty ``build`` folder of
its own, at ``NUM_CORES`` 8. It rebuilt both revisions from the committed files, from synthesis to
GDS, ran the command with ``--record`` on each and the own checks on each::

  SIGNOFF PASS trp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL trp_eco (not signed off): 26 passed; failed: clocks; open: goals; not applicable:
  lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable there, because the clone has no locked limits beside it to compare with.
The own checks pass on both revisions. Commit 2777b1f is the ECO stage of ``r25``, so ``trp_eco``
fails as ``s13`` did, on one clock pin (61.015 ps at TT), and the leaf choice of ``r26`` came after it.

Both revisions came out the same as the layouts built stage by stage in the working checkout:

==========================  =====================  =====================
Figure                      ``trp``: s10 / s15     ``trp_eco``: s13 / s15
==========================  =====================  =====================
Setup at SS                 +21.293 / +21.293 ps   +14.961 / +14.961 ps
Hold at FF                  +5.356 / +5.356 ps     +6.335 / +6.335 ps
Utilization                 52.434 / 52.434%       52.712 / 52.712%
Placed cells                44,691 / 44,691        45,913 / 45,913
Power                       75.36 / 75.36 mW       75.49 / 75.49 mW
==========================  =====================  =====================

The run took 2 h 55 min, from 08:18:50 to 11:13:35. For 15.5 minutes of that it was held with
SIGSTOP so that its ECO detailed route would not share the memory with ``r26``'s, and it shared the
cores with ``r26`` and ``s14`` for most of the rest. The base flow took 68 minutes to its final
report, the ECO stages 57 minutes of running, and the two sign-off runs with their own checks 34
minutes, so ``make signoff`` ran for about 2 h 40 min on shared cores. The run's exit status was 2,
from the ``trp_eco`` failure.

Not run: ``make signoff`` from a clean checkout of a later commit, and so not on ``r26``'s ECO stage.
