Repair after routing
====================

Run ``r14``: ``make final`` on the detailed route of ``r13``, which ran the new repair stage
(``flow/route_repair.tcl``) and then the flow's final report and GDS. The repair stage took about
43 minutes, 31 of them in the detailed route.

First attempt: touched nets only
--------------------------------

The stage first removed the wires of the 151 nets whose cells were new or resized and routed with an
incremental global route. The router read the database back from disk with a guide on every net, so
it routed every net again over the old wires::

  [INFO DRT-0184] Done with 203182 vertical wires in 8 frboxes and 156547 horizontal wires in 7 frboxes.
      Completing 30% with 630335 violations.

It was stopped. The stage now removes every signal wire after the incremental global route and
routes the whole block again from the updated guides. Slack then moves by a few ps against what the
repair saw, so setup and hold are both repaired to a 5 ps margin.

Second attempt: the whole block
-------------------------------

::

  Route repair: slow corner, setup -1.5 ps, hold 3.6 ps
  Route repair: fast corner, setup 197.4 ps, hold 1.0 ps
  Route repair: buffer on input scan_in[3]
  Route repair: buffer on input scan_in[2]
  Route repair: buffer on input scan_in[0]
  Route repair: 303 clock gates upsized
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO RSZ-0032] Inserted 76 hold buffers.
  Route repair: 383 new or resized cells, 44073 nets routed again
  [INFO DRT-0199]   Number of violations = 14672.   (pass 0)
  [INFO DRT-0199]   Number of violations = 0.       (pass 6)
  [INFO ANT-0002] Found 0 net violations.
  Route repair: slow corner, setup 10.8 ps, hold 7.1 ps
  Route repair: fast corner, setup 193.0 ps, hold 0.5 ps

303 of the 400 clock gates gave their flops more than 50 ps of slew at SS and became
``ICGx5_ASAP7_75t_SL``. Slew and capacitance needed no repair. Hold at FF ends 4.5 ps short of the
margin that the repair held before the second route, which shows the size of the shift.

Sign-off (``s04``) then found the second route far from clean, although the router reported no
marker: 16,867 ``Min_Area`` markers on M2, 2,811 corner-spacing markers on M3, 15,587
``V1.M2.EN.2`` and 1,208 ``M3.S.6`` in the deck, and 12 M2 shapes of the database missing from the
GDS, each a 3 nm stub with no end extension. The same router on the same block, run by the flow's
own detailed-route step from the global route, had given a clean layout (``s03``). The cause inside
the repair session was not found in the time of this run. The same markers came back in ``s06``
from a session that changed no wire but had also run OpenRCX before it wrote the database, which
makes that write the likely cause.

The repair stage was therefore removed. Its edits now run before the global route
(``flow/route_setup.tcl``, the flow's ``PRE_GLOBAL_ROUTE_TCL``): bare inputs get a port buffer,
every clock gate becomes ``ICGx5_ASAP7_75t_SL``, and the global route's slew repair works to a 10%
margin. Detailed routing stays the flow's own step.
