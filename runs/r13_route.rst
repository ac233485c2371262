Detailed route of the new tree
==============================

Run ``r13``: ``make route`` from the tree of ``r12`` (tree stage 295 s, global route 324 s,
detailed route 2,037 s on eight threads).

First attempt: double-width root nets
-------------------------------------

The first route of the new tree kept the root nets' double width and spacing. It fell from 14,893
markers after the first pass to 44 after the seventh, and all 44 lay on the root nets and stayed::

  Viol/Layer          M4     M5
  Metal Spacing        9      2
  Rect Only           21     12

  srcs: net:clknet_2_0_0_gpu_clk         (10 markers)
  srcs: net:clknet_2_3_0_gpu_clk         (9)
  srcs: net:clknet_1_1_0_gpu_clk         (8)

The kit forbids M4 to M6 widths that are an even multiple of the minimum, and a wide wire joined to
a via of the minimum size is not a rectangle. On the ``s02`` layout, 102 of the 138 markers of
``M4.W.3``, ``M5.W.3``, ``M6.W.3``, ``M5.AUX.3`` and ``M6.AUX.3`` lie on its 20 root nets (from
the sign-off DRC markers against the routed segments of those nets in ``6_final.def``). The run
was stopped, and ``flow/cts_repair.tcl`` now gives the 15 root nets double spacing only.

Second attempt: double spacing
------------------------------

::

  [INFO DRT-0199]   Number of violations = 14492.   (pass 0, 11.6 min)
  [INFO DRT-0199]   Number of violations = 1645.    (pass 1, 11.3 min)
  [INFO DRT-0199]   Number of violations = 891.     (pass 2, 5.3 min)
  [INFO DRT-0199]   Number of violations = 33.      (pass 3, 2.1 min)
  [INFO DRT-0199]   Number of violations = 1.       (passes 4 and 5)
  [INFO DRT-0199]   Number of violations = 0.       (pass 6)
  [INFO ANT-0002] Found 0 net violations.

The global route had no overflow (M2 27%, M3 24%, M4 18% of the resources used) and inserted 103
hold cells. The route took 31 minutes against 81 minutes for three and a half passes in ``r11``.

Timing of the routed layout, from ``flow/route_repair.tcl`` (OpenRCX extraction read for both
corners, functional and shift constraints with ``scan_en`` free, read again on the routed tree)::

  Route repair: slow corner, setup -1.5 ps, hold 3.6 ps
  Route repair: fast corner, setup 197.4 ps, hold 1.0 ps
  Route repair: buffer on input scan_in[3]
  Route repair: buffer on input scan_in[2]
  Route repair: buffer on input scan_in[0]

Four endpoints miss setup at SS by up to 1.5 ps, and three scan inputs reach their first flop
without a port buffer.
