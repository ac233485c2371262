ECO layout under the utilization goal
=====================================

Run ``r30`` is ``r29`` with the slew loop mended. The loop now estimates the parasitics before each
pass, also sizes up a resized cell that drives a cell passing a slow slew on, and works to 300 ps at
the global route. Two attempts stopped on an inconsistent parasitics state (EST-0104) at the first
delay buffer of the hold repair, which followed the loop, once with the loop alone and once with a
fresh global route after it. The loop therefore runs after the hold delays, as the last edit of the
patch stage. The patch stage was run by hand with the committed script on the plan of the same
stage (the plan does not depend on the Tcl), and its stamp was written by the hash rule. The route
and finish stages ran under ``make eco-final``, with the setup step of ``r28`` in the route recipe.

The patch stage::

  ECO patch: global route, setup 4.72 ps at slow, hold 2.73 ps at fast
  [INFO RSZ-0141] Resized 2076 instances.
  ECO patch: global route after area recovery, setup 2.48 ps at slow, hold 2.73 ps at fast
  ECO patch: 54 delay buffers in all, 53 of them on endpoints outside the patch
  ECO patch: area recovery, pass 1, 313 cells one size up for slew
  ECO patch: area recovery, pass 8, 1 cells one size up for slew
  ECO patch: area recovery, cell area 7852.18 um2 to 7821.54 um2 with the delay buffers, 327 cells sized up again for slew
  ECO patch: 3 existing instances moved (at most 400), 1847 resized

A fresh session on the written database finds no pin over the slew limit at the global route (the SE
pin of ``r29``'s example reads 294.5 ps), and the database counts 52.4988% (cells, taps and macros
over the core), 0.0012 points under the goal, or about 0.4 um2.

The detailed route went from 16,916 markers to 0 in seven passes, in 34 minutes 55 s at 8 threads,
with a peak of 23.6 GB. The setup step after it::

  Setup ECO: routed, setup -5.24 ps at slow, hold 4.54 ps at fast
  Setup ECO: pass 1, 89 cells to SLVT, setup 6.88 ps at slow, hold 4.54 ps at fast

==========================================  ===================  ===================
Figure                                      r26                  r30
==========================================  ===================  ===================
New gates of the patch                      2,006                1,301
Base cells removed                          921                  962
Delay buffers before the detailed route     66                   54
Existing instances moved / resized          1 / 13               3 / 1,847 (1,881 after the SLVT swaps)
Utilization                                 52.709%              52.4988%
Router markers by pass                      10,476 to 0 in 6     16,916 to 0 in 7
Setup at SS, routed (flow)                  +17.65 ps            -5.24 ps, +6.88 ps after 89 swaps
Hold at FF, routed (flow)                   +4.05 ps             +4.54 ps
==========================================  ===================  ===================

Sign-off of this layout is ``s17``.
