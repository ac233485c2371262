ECO layout with new leaves, a scan enable buffer and hold delays before the route
================================================================================

Run ``r25``: ``make eco-final`` at commit 1808092, on the routed database of ``r21``. It answers
three of the four failures of ``s12``:

- The new flops take no leaf that clocks a flop facing a port through gates alone, and a leaf takes
  at most three new flops and nine in all. The script found 963 such registers in the base.
- Each group of 14 new flops gets its scan enable from a ``BUFx4f`` of its own, instead of loading
  the anchor's scan enable net.
- The hold ECO after the detailed route applies neither clock gate swaps nor delay buffers. The patch
  stage instead puts a delay buffer before every endpoint of the block that holds by less than 9 ps
  at FF on the global route and has 60 ps of setup to spare, so that the buffers are placed and
  routed with the rest.

The patch stage::

  ECO patch: global route, setup 4.60 ps at slow, hold 3.11 ps at fast
  ECO patch: patch pins on global route, setup 20.83 ps, hold 5.69 ps
  ECO patch: hold pass 1, 76 delay buffers, patch pins setup 20.83 ps, hold 9.29 ps
  ECO patch: global route after the hold delays, setup 4.60 ps at slow, hold 9.01 ps at fast
  ECO patch: 76 delay buffers in all, 73 of them on endpoints outside the patch
  ECO patch: clock pin slew of the new registers at most 68.8 ps at slow
  ECO patch: 3 existing instances moved (at most 400), 17 resized

Of the 73 endpoints outside the patch, 57 are scan inputs, 7 are write-data pins of the queue macros
and one is a data input. The worst setup path on the global route is the base's own, ``warp0_ready``
into ``u_pipe0.u_warp_queue.read_pointer[5]`` (+4.6 ps, against +14.8 ps in ``r24``). The detailed
route went from 10,453 markers to 0 in five passes (1,397, 907, 33, 0), in 24 minutes 47 s at
8 threads with a peak of 22.9 GB. The hold ECO then found nothing under 5 ps::

  Hold ECO: routed, setup 14.96 ps at slow, hold 6.33 ps at fast
  Hold ECO: 0 endpoints under 5.0 ps at fast

Sign-off run ``s13`` on this layout passes ``frozen`` and ``electrical`` and leaves one clock pin
over the slew limit (``runs/s13_eco_signoff.rst``). That pin's flop, pipe 1's ``starve_pick[9]``,
sits 69 um from the driver of its leaf. The leaves were chosen by their distance from
``close_valid``, but the global placement of the patch put pipe 1's ``starve_pick`` flops beside the
entry logic that they read, about 40 um north of ``close_valid``. So the next run chooses each leaf
by the distance of its driver from the flop's estimated place.

==========================================  ===================  ===================
Figure                                      r24                  r25
==========================================  ===================  ===================
Patch gates / registers / removed cells     2,004 / 28 / 921     2,006 / 28 / 921
Leaves of the new flops                     8, 6 port-facing     17, none port-facing
Delay buffers before the detailed route     17 (patch pins)      76 (73 outside the patch)
Existing instances moved / resized          3 / 16               3 / 17
Router markers by pass                      16,116 to 0 in 7     10,453 to 0 in 5
Detailed route time                         37 min               25 min
Hold at FF, routed                          +1.59 ps             +6.33 ps
Clock gate swaps                            1                    0
Setup at SS, routed                         +24.4 ps             +15.0 ps
==========================================  ===================  ===================

The clock leaf report (``make eco-clock-report``) was not run on this layout, because the next run's
patch stage had already replaced its plan.
