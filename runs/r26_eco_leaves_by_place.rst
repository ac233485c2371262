ECO layout with each leaf chosen by the new flop's place
========================================================

Run ``r26``: ``make eco-patch`` and ``make eco-final`` at commit 5737617, on the routed database of
``r21``. It differs from ``r25`` in one step of ``scripts/eco_patch.py``. Before it chooses the
clock leaves, the script estimates where each new cell will stand, at the centre of what it connects
to, and it gives each new flop the eligible leaf with the fewest flops among those whose driver is
nearest that place. ``r25`` measured from ``close_valid`` instead, and pipe 1's new flops stood 40 to
69 um from their leaf drivers. Now they stand 2 to 25 um from them, and the leaves are eight in
pipe 0 and six in pipe 1, none of which clocks a port-facing flop.

The patch stage::

  ECO patch: global route, setup 4.02 ps at slow, hold 2.73 ps at fast
  ECO patch: patch pins on global route, setup 17.65 ps, hold 10.48 ps
  ECO patch: hold pass 1, 66 delay buffers, patch pins setup 17.65 ps, hold 10.48 ps
  ECO patch: global route after the hold delays, setup 4.02 ps at slow, hold 9.01 ps at fast
  ECO patch: clock pin slew of the new registers at most 35.4 ps at slow
  ECO patch: 1 existing instances moved (at most 400), 13 resized

The detailed route went from 10,476 markers to 0 in six passes (1,304, 892, 28, 1, 1, 0), in 27
minutes 47 s at 8 threads with a peak of 23.2 GB. It ran while the clean-checkout run of
``make signoff`` was held with SIGSTOP, so that the two detailed routes did not share the memory.
The hold ECO planned one clock gate swap, which the ECO revision does not apply (the clock tree is
frozen)::

  Hold ECO: routed, setup 17.65 ps at slow, hold 4.05 ps at fast
  Hold ECO: u_pipe1.u_bin_table.u_close_gate.u_icg_clone4 to LVT, u_pipe1.u_warp_queue.u_ram.u_macro/wd_in[170] holds by 5.58 ps

So hold at FF is +4.05 ps on ``close_data[170]`` into pipe 1's queue macro, short of the requested
5 ps. The delay buffers of the patch stage are placed where the global route reads less than 9 ps,
and this pin read more there.

==========================================  ===================  ===================
Figure                                      r25                  r26
==========================================  ===================  ===================
Leaves of the new flops                     17                   14
Farthest new flop from its leaf driver      69 um                25 um (estimate)
Clock pin slew of the new flops, GRT, SS    68.8 ps              35.4 ps
Delay buffers before the detailed route     76                   66
Existing instances moved / resized          3 / 17               1 / 13
Router markers by pass                      10,453 to 0 in 5     10,476 to 0 in 6
Hold at FF, routed                          +6.33 ps             +4.05 ps
Setup at SS, routed (flow)                  +14.96 ps            +17.65 ps
==========================================  ===================  ===================

``make eco-clock-report`` on this layout: insertion delay 301.4 to 302.3 ps and skew 69.2 to
69.3 ps at SS, leaf arrivals moved by +3.7 to +10.6 ps, and ``warp0_valid`` setup 103.9 to
104.5 ps and ``warp1_valid`` 136.1 to 119.1 ps. The worst path into each is from the reset
synchronizer ``u_gpu_reset.u_stage2``, whose leaf the ECO does not load. The path from pipe 1's
``warp_valid`` flop to ``warp1_valid`` fell from 205.5 to 121.1 ps, on a leaf that the ECO does not
load either. It is a route change of the full route, and it was not traced further.
