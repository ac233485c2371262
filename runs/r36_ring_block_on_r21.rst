Ring-side cells on the layout of r21
====================================

Run ``r36`` measures, on the layout ``r21`` that release 1.0 signed off, where the event counters,
their hold register, the ring-side copy and the ring node lie, and whether pipe 1 pays for them.
It changes no design file. The layout picture of ``r21`` shows these cells ("ring node, counters")
as a block in the center band of pipe 1's half, between pipe 1's scanner and its bin table, and
pipe 1's bin table wrapped around it; no script of the flow placed them.

How it was measured
-------------------

``scripts/ring_report.tcl`` reads a database and prints ``FIGURE`` lines; ``make ring-report``
runs it on the base layout's placed, globally routed and routed databases, the last with
sign-off's extraction; it gave the figures below on the databases of ``s24``'s fresh clone (with
``RING_RESULTS`` and ``RING_SPEF`` pointed there). It finds the cells by query with ``scripts/ring_groups.tcl``: the registers by instance name (``u_pipe<p>.u_counters``,
``u_counter_link.hold[k]``, ``u_ring_node.copy[k]``, the rest of ``u_ring_node`` and
``u_ring_reset``), split by pipe at bit 224, then every logic cell whose outputs reach only cells of
one group (the incrementers and the load and clear logic), walking back from the registers; buffers
that the flow adds later stop the walk. Positions are cell centers in um from the core's lower left
corner; the core is 214.758 x 171.720 um, so the center line lies at y = 85.86 um.

The per-pipe figures are the worst slack of the paths from the scanner's registers to the bin
table's and of the bin table's paths to itself, in the functional constraints, and the wire length
of the 47 scanner to bin table nets ``u_pipe<p>.grp_*``. On the routed database ``6_final.odb``
the parasitics are sign-off's own extraction of ``r21`` (``SS.spef`` and ``FF.spef`` from the
sign-off run of release 1.0's base), one corner per session, clocks propagated, and the wire
lengths are the detailed router's. On the placed database ``3_place.odb`` the parasitics are
estimated from placement with ideal clocks, and the lengths are half perimeters. The databases are
those that sign-off run ``s24`` rebuilt from the commit of release 1.0's base, equal to ``r21``.

Where the cells lie (routed)
----------------------------

=========  =====  =========  ========  =======================  ===============
Group      Cells  Registers  Area um²  Box of the cells (x, y)  Centroid (x, y)
=========  =====  =========  ========  =======================  ===============
counters0  901    224        145.90    105.2-178.9, 4.7-96.0    132.7, 63.7
counters1  892    224        145.26    93.9-175.4, 5.8-93.6     129.1, 61.8
hold0      672    224        127.37    106.4-178.6, 4.2-95.2    133.5, 62.6
hold1      672    224        127.31    95.8-173.5, 5.0-92.7     130.2, 61.2
copy0      672    224        127.36    106.8-175.5, 4.2-94.4    134.1, 62.3
copy1      672    224        124.63    97.5-173.6, 4.7-92.2     131.2, 61.2
ring       61     61         22.23     155.6-177.1, 0.4-18.5    166.9, 3.3
link       4      4          1.46      154.4-157.3, 18.5-29.3   155.4, 24.0
control    4      4          1.46      139.5-161.5, 6.1-43.6    155.3, 18.7
=========  =====  =========  ========  =======================  ===============

Together the counters, hold register and copy are 4,481 cells and 798 um², about a tenth of the
block's standard cells. Both pipes' counters lie in pipe 1's half: pipe 0's counters have their
centroid 22 um south of the center line. The block reaches from the ring node at the south edge up
to the center line, between x = 94 and 179 um. The ring node's registers are already at the south
edge by the ring pins.

Does pipe 1 pay for it
----------------------

==============================  ==========  ==========  ==========  ==========
Figure                          P0 routed   P1 routed   P0 placed   P1 placed
==============================  ==========  ==========  ==========  ==========
Scanner to bin table, setup SS  +39.2 ps    +68.3 ps    +134.8 ps   +147.9 ps
Bin table loop, setup SS        +97.4 ps    +137.3 ps   +192.4 ps   +186.2 ps
Scanner to bin table, hold FF   +24.2 ps    +19.6 ps    +35.0 ps    +20.2 ps
Bin table loop, hold FF         +7.2 ps     +6.8 ps     +13.0 ps    +13.0 ps
Scanner to bin table wire       2,036.7 um  2,078.2 um  1,374.8 um  1,353.4 um
==============================  ==========  ==========  ==========  ==========

P0 and P1 are pipe 0 and pipe 1. By these figures pipe 1 does not pay in timing: its scanner to bin table setup slack at SS is
29 ps better than pipe 0's, and its bin table loop 40 ps better. Its scanner to bin table nets are
2% longer routed. The worst setup path at SS of the whole block (+21.3 ps in sign-off) is an input
path from ``warp0_ready`` to pipe 0's warp queue read pointer, which the ring-side cells do not
touch. The difference between the pipes is mostly clock skew, not wire: pipe 0's worst path
launches at 285.5 ps of clock latency and captures at 246.5 ps, pipe 1's at 281.2 and 240.9 ps.
The report lines of the worst path of each pipe (routed, SS)::

  Startpoint: u_pipe0.u_scanner.grp_tag[5]$_DFF_P_
  Endpoint: u_pipe0.u_bin_table.close_data[77]$_DFF_P_
                 285.5  285.5   clock network delay (propagated)
                 246.5 1246.5   clock network delay (propagated)
                       39.2   slack (MET)

  Startpoint: u_pipe1.u_scanner.grp_tag[5]$_DFF_P_
  Endpoint: u_pipe1.u_bin_table.entry_leaving[2]$_SDFF_PN0_
                 281.2  281.2   clock network delay (propagated)
                 240.9 1240.9   clock network delay (propagated)
                       68.3   slack (MET)

So the fault is one of floorplan and symmetry, which the specification's floorplan section states,
and not a timing loss of pipe 1 on ``r21``.

Global route of r21, for the trials
-----------------------------------

The trials of ``r37`` to ``r39`` are judged against ``r21`` at the same stages. From the flow's logs
and reports of ``r21``: global route 467,478 um of wire with no overflow, worst setup slack
+8.04 ps after the global route's repair (the flow's constraints and corner), 877 hold buffers. The
half perimeter of all signal nets on the placed database is 332,233 um (14,571 um on nets with a pin
on a ring-side cell), and at the global route database, with the per-pipe figures estimated from
placement with clocks propagated: scanner to bin table setup +63.1 and +77.7 ps, bin table loop
+136.1 and +143.3 ps, hold at FF +31.5 and +19.7 ps, loop hold +6.9 and +3.7 ps (pipe 0, pipe 1).
