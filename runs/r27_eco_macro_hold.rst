ECO layout with a larger hold margin on macro inputs, stopped
=============================================================

Run ``r27`` tried to take hold at FF in ``trp_eco`` from +4.05 ps (``r26``) to the requested 5 ps. In
``r26`` the short pin, ``wd_in[170]`` of pipe 1's queue macro, held by 9 ps or more in the patch
session, by 7.7 ps on a fresh global route of the written database, and by 4.05 ps once routed. A
fresh global route of ``r26``'s database found 26 macro inputs under 12 ps and 52 under 14 ps. So the
patch stage was given a margin of 14 ps on macro inputs, keeping 9 ps elsewhere::

  ECO patch: hold pass 2, 4 delay buffers, patch pins setup 17.65 ps, hold 10.48 ps
  ECO patch: 120 delay buffers in all, 120 of them on endpoints outside the patch

The detailed route began with 15,920 markers after its first pass (``r26``: 10,476), and 25 minutes
in, during its second pass, the kernel killed it for memory (signal 9, 22.7 GB), while the
clean-checkout ``make signoff`` (``runs/s15_clean_signoff.rst``) ran its ECO sign-off and own checks
beside it. Its run time and the extra markers from the 54 buffers at the macro edges left no room
for another full route in the session, so the change was taken out and the results of ``r26``
were put back with its stage stamps. ``r26`` stays the ECO layout, with hold +4.0 ps at FF.
