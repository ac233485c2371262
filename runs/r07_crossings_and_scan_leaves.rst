Crossing bounds and scan order by clock leaf
=============================================

Run ``r07``: ``scripts/ci_flow.sh`` from synthesis, after two changes ahead of the clock tree.

Constraints. The two clock-to-clock ``set_max_delay`` exceptions of each mode bounded every path
between ``gpu_clk`` and ``ring_clk``. With them removed, the timer finds exactly five crossings,
453 endpoints in all:

===============================  ========================================  =========
Direction                        Endpoint                                  Endpoints
===============================  ========================================  =========
gpu_clk to ring_clk              ``u_ring_node.u_gpu_reset_sync.stage1``   1
gpu_clk to ring_clk              ``u_ring_node.u_acknowledge_sync.stage1`` 1
gpu_clk to ring_clk              ``u_ring_node.copy[*]``                   448
ring_clk to gpu_clk              ``u_counter_link.u_request_sync.stage1``  1
ring_clk to gpu_clk              ``u_control_sync.stage1[*]``              2
===============================  ========================================  =========

Each now has its own ``set_max_delay 1000 -ignore_clock_latency`` from the launching clock to the
D pins found by name, with its reason and a ``set_false_path -hold`` on the same endpoints, in both
modes (the shift mode times the D pins too). The early sign-off run on the placed database passed
``sdc`` (21 items), ``constrained`` (19) and ``exceptions`` (3)::

  PASS  exceptions   3 of 3 items passed, 42 s
  PASS  constrained  19 of 19 items passed, 42 s
  PASS  sdc          21 of 21 items passed, 43 s

Scan order. The chains ran along a serpentine of 10 um bands, so neighbours on a chain hung on
different clock gates: 6,761 of the 11,383 QN to SI links joined two clock leaves, and each of them
needs hold margin once the leaves are clocked apart (``r05``). ``flow/scan_stitch.tcl`` now keeps
the flops of one leaf (the net at their clock pins) together, orders the leaves by a serpentine of
their centroids and turns each leaf to start near the end of the one before.

=========================================  ==========  ===========
Measured on the same placement             serpentine  leaf order
=========================================  ==========  ===========
Links between clock leaves                 6,761       201
Scan link length, sum of distances         37,805 um   42,130 um
=========================================  ==========  ===========

The ring chain has no clock gate. The check passed in 554 s (417 s to placement) with
utilization 48.9%, setup WNS +62.3 ps and TNS 0 at SS with ideal clocks, and 8 chains of 1553
to 1554 flops (509 on ``ring_clk``).

Not checked here: the hold buffers after the tree, which ``r09`` measures. The stage constraints
that the flow wrote in this run were wrong (``r08``), so its placement was driven by them.
