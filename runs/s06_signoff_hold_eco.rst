Sign-off after the hold ECO
===========================

Run ``s06``: ``make signoff`` on the layout of ``r16``, which is ``r15`` with the new hold ECO
stage (``flow/eco_hold.tcl``): two launching clock gates swapped from ``ICGx5_ASAP7_75t_SL`` to
``ICGx5_ASAP7_75t_L``, and the database written from the ECO session. ``SIGNOFF FAIL``, 22 checks
passed. The own checks were stopped before they ended, because ``r17`` replaced the layout.

Hold now passed at every corner. Routing, DRC and LVS failed again, on a route that ``s05`` had
passed::

  FAIL  lvs      gds/wires: 9 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 170.436 54.585 um, on M2 at 70.674 74.403 um, ...
  OPEN  routing  rules/Corner_Spacing/M3: 2826, rules/Corner_Spacing/M4: 414, rules/Corner_Spacing/M2: 344, ...

Only two cells changed master, and no wire was touched, so the markers come from how the session
wrote the database. Like the repair stage of ``r14``, the ECO session had run OpenRCX on the routed
wires before it wrote the database, and several of the missing points (170.436 54.585 and
70.674 74.403 um) are the same 3 nm M2 stubs as in ``s04``. That is the likely cause of ``s04``
as well, which the record of ``r14`` left open. It was not traced further.

Fix (``r17``): the ECO session now only writes its list of swaps, and ``flow/eco_apply.tcl`` applies
them in a session of its own to the filled database as the flow wrote it.
