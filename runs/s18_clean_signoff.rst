Sign-off of both revisions from a clean checkout
================================================

Run ``s18`` is ``make signoff`` in a fresh clone of commit 9186bd9 (``/var/cache/trp-clean``, with
an empty ``build/``), started at 19:44 and ended at 22:31: 9,425 s, 2 h 37 min. It rebuilt the base
revision ``trp`` (layout r21 again) and the ECO revision ``trp_eco`` (layout r31 again), ran
``signoff run --record`` on each, and the own checks on each.

Stage times from the stage stamps: base synthesis to final 76 minutes (its detailed route was held
stopped for 6 minutes while the stage-by-stage route of ``r31`` ran beside it), the ECO stages 58
(synthesis 3, patch 19, route 33, final 4), both sign-off runs with their own checks 33.

The rebuilt layouts equal the stage-by-stage ones: the ``trp`` figures in ``runs/signoff.csv`` are
unchanged from s10, and the ECO stage's remap report and every ``ECO patch:`` line of the patch log
are the same as in ``r31``.

Verdicts::

  SIGNOFF PASS trp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own-checks: scan_shift PASS
  own-checks: x_after_reset PASS
  own-checks: layout_targets PASS
  SIGNOFF PASS trp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  own-checks: scan_shift PASS
  own-checks: x_after_reset PASS
  own-checks: layout_targets PASS

``lock`` is not applicable in this clone, because the locked limits are compared from a folder
beside the checkout that the clone in ``/var/cache`` does not have. In the working checkout,
``signoff run signoff/trp.toml --only lock`` and the same for ``signoff/trp_eco.toml`` each pass
(2 of 2 items) on the same commit's files.

``trp_eco`` figures (``build/signoff/trp_eco/report.json`` of the clone)::

  setup  +7.2 ps SS, +141.0 ps TT, +203.5 ps FF (func; shift +551.6, +686.9, +760.0 ps)
  hold   +23.6 ps SS, +12.7 ps TT, +5.35 ps FF (both modes)
  utilization 52.4980%, cell area 7,668.06 um2, placed cells 45,146
  cells added 1,483, removed 1,028, resized 1,978, moved 2
  clock-pin slew 44.9 ps at TT, clock skew 52.9 ps, port skew 28.6 ps
  power 75.44 mW, static drop 0.73%, 0 DRC markers beyond the stock ones (47,314)

Own checks on ``trp_eco``: SLVT 6.81%, ECO room 1,910.30 and 2,145.08 um2, ``gpu_clk`` insertion
302.95 ps and skew 70.84 ps at SS, scan shift through all eight chains, no unknown control output
after reset.

The ``trp`` figures are those of s10: setup +21.3 ps at SS, hold +5.36 ps at FF, utilization
52.434%, power 75.36 mW.

``signoff run --release`` then ran on each revision in the same clone::

  SIGNOFF PASS trp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS trp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The first ``trp`` release run ran beside the ``trp_eco`` one, and its routing check failed: the
kernel killed its openroad session for want of memory (``openroad exited with -9``; the kernel log
shows an out-of-memory kill). Run alone, it passed. The two release runs must not run together on
a 47 GB machine.
