TRP integration notes
=====================

TRP is delivered to the tile engine's top level as one hardened block in two
revisions. The base revision is ``trp``. The ECO revision, ``trp_eco``, adds
the starvation rule of the TRP specification (ECO revision). Both have the
module and cell name ``trp``, the same ports and the same outline, so the top
instantiates one of them and never both.

The figures in these notes that come from a layout or its views are, for the
base revision, from the layout of run r43 and its views, with sign-off run s33
on that layout. For the speed grade they are from the layout of run r44 and its
views, with sign-off run s37. The ECO revision is the layout of run r46, with
sign-off run s38, and its figures are given in TRP release notes.

Views
-----

You build the views of one revision from its final layout with
``make views``, which writes them to ``build/views/<revision>`` and then checks
them with ``scripts/check_views.py``::

   make views                          # base revision, FLOW_VARIANT base
   make views VIEWS_REVISION=trp_eco   # ECO revision

The base revision reads the flow results of ``FLOW_VARIANT`` (``base`` unless
set). The ECO revision reads ``VIEWS_ECO_RESULTS``, which is
``build/flow/results/asap7/trp/trp_eco`` unless you point it at the folder in
which the ECO stage writes ``6_final.odb``, ``6_final.spef`` and
``6_final.gds``. ``VIEWS_RESULTS`` overrides either, and ``VIEWS_ROOT``
replaces ``build/views``. Every file name begins with the revision, shown as
``<rev>`` below.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``<rev>.gds``
     - the layout, ``6_final.gds`` of the flow, with the fakeram cells empty as the platform ships them
   * - ``<rev>.lef``
     - abstract: outline, pins, and obstructions on every layer that the block uses
   * - ``<rev>_SS.lib``, ``<rev>_FF.lib``
     - timing models at SS and FF from ``write_timing_model``, one corner a session, with the latest path on every arc
   * - ``<rev>_FF_min.lib``
     - hold view at FF, with the earliest clock-to-output and the flat hold requirement on every arc
   * - ``<rev>.v``, ``<rev>_pwr.v``
     - the netlist, without and with supply pins, fill and tap cells left out
   * - ``<rev>.spef``
     - the extracted parasitics of the final layout
   * - ``<rev>_func.sdc``, ``<rev>_shift.sdc``
     - the constraints of each mode as the timer read them on the built tree
   * - ``<rev>_pins.txt``
     - pin order: name, edge, order along the edge, layer and centre of every signal pin, from the database

The check fails unless every file is present and the netlists, abstract, pin
order and timing views name the same ports with the same directions. It also
fails unless every pin in the pin order lies on its LEF shape at its edge and
the orders count along each edge, and unless every FF clock-to-output lies
below the SS one. The hold view must agree with the flat figures to 0.01 ps,
lie below the FF view at the SDC's output load, and match the FF view
everywhere else. Its log is ``logs/check_views.log``. A copy of the FF view in
place of the hold view, a changed hold value, a changed clock tree arc and a
pin order with two pins swapped each fail it.

Outline and pins
----------------

The figures in this section are from the base layout of run r43. The die is
219.078 x 176.040 um, and the ECO revision keeps it. There are 1,053 signal
pins and no pin on the north edge. West and east pins are counted from south
to north, south pins from west to east, as ``<rev>_pins.txt`` gives them.

.. list-table:: Pins by edge (run r43)
   :header-rows: 1
   :widths: 12 16 14 58

   * - Edge
     - Layer
     - Order
     - Pins
   * - West
     - M4
     - 1 to 209
     - ``xfer1_valid``, ``xfer1_first``, ``xfer1_tile``, ``xfer1_tags``, ``xfer1_pass_end``, ``xfer1_ready``, ``xfer1_pass_ack``
   * - West
     - M4
     - 210 to 418
     - ``xfer0_`` in the reverse order, ``xfer0_pass_ack`` lowest and ``xfer0_valid`` highest
   * - South
     - M5
     - 1 to 21
     - ``gpu_clk``, ``gpu_rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``, ``ring_clk``, ``ring_rst_n``, ``scan_in[7]``, ``scan_out[7]``
   * - South
     - M5
     - 22 to 119
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
   * - East
     - M4 and M6
     - 1 to 258
     - ``warp1_valid`` (M4), ``warp1_ready`` (M6), ``warp1_data`` on M4 and M6 in turn
   * - East
     - M4 and M6
     - 259 to 516
     - ``warp0_data`` on M6 and M4 in turn, ``warp0_ready`` (M6), ``warp0_valid`` (M4)

The transfer ports face the hidden-surface unit on the west edge and the warp
links face the shader cores on the east edge. ``gpu_clk`` is the first south
pin, 1.02 um from the south-west corner. Note that the east pins alternate
between M4 and M6, which the TRP specification (Pins) gives as M4 only.

Signals use M2 to M7. M8 and M9 carry power only. ``VDD`` and ``VSS`` are
pins on the M9 straps, which the top's grid must reach from above. The block
has no second supply.

Clocks
------

``gpu_clk`` (1.0 GHz) must arrive at the pin from the neighbour's clock spine
at the south-west corner. ``ring_clk`` (100 MHz) is unrelated to ``gpu_clk``,
and every crossing between them is synchronized inside the block. The timing
views give the tree's latency from the pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins.

.. list-table:: Clock tree latency from the pin in the timing views, rise and fall (run r43)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - SS, earliest
     - SS, latest
     - FF, earliest
     - FF, latest
   * - ``gpu_clk``
     - 208.6 / 223.4 ps
     - 281.6 / 301.3 ps
     - 144.5 / 150.2 ps
     - 198.2 / 208.7 ps
   * - ``ring_clk``
     - 90.5 / 97.8 ps
     - 128.3 / 139.7 ps
     - 65.8 / 67.2 ps
     - 91.3 / 95.7 ps

The port budgets of the TRP specification (Timing budget) count from the mean
clock arrival at the block's registers, so the top must clock its own port
registers within 50 ps of that mean.

Timing views
------------

The models are written from a copy of the functional SDC without its
``set_driving_cell`` line, because ``write_timing_model`` would count the
driving cell at the clock pin into every arc. The session checks that every
input then has zero slew. Apply the top's own driver and 5% OCV to the ``trp``
cell.

``write_timing_model`` puts the latest path on every arc, also at FF. The FF
view therefore hides hold at the top, and it must not be used for hold. The
table compares it with flat timing of the block at FF, which is OpenSTA with
``trp.v``, ``trp.spef``, the FF libraries and the same copy of the SDC, at its
output load of 3 fF.

.. list-table:: Clock-to-output at FF, FF view against flat timing (run r43, 3 fF)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Output
     - Edge
     - FF view
     - Flat, latest
     - Flat, earliest
     - View less earliest
   * - ``warp0_valid``
     - rise
     - 389.4 ps
     - 405.1 ps
     - 267.4 ps
     - 122.0 ps
   * - ``warp0_valid``
     - fall
     - 401.7 ps
     - 418.0 ps
     - 271.1 ps
     - 130.5 ps
   * - ``warp1_valid``
     - rise
     - 373.3 ps
     - 388.0 ps
     - 271.9 ps
     - 101.4 ps
   * - ``warp1_valid``
     - fall
     - 381.8 ps
     - 397.0 ps
     - 274.8 ps
     - 107.0 ps
   * - ``xfer0_ready``
     - rise
     - 348.5 ps
     - 362.2 ps
     - 266.4 ps
     - 82.0 ps
   * - ``xfer1_ready``
     - fall
     - 327.9 ps
     - 340.7 ps
     - 278.2 ps
     - 49.7 ps
   * - ``xfer0_pass_ack``
     - fall
     - 325.5 ps
     - 337.8 ps
     - 278.3 ps
     - 47.1 ps
   * - ``xfer1_pass_ack``
     - rise
     - 337.7 ps
     - 350.6 ps
     - 297.6 ps
     - 40.0 ps
   * - ``warp0_data[0]``
     - rise
     - 234.6 ps
     - 242.2 ps
     - 211.4 ps
     - 23.2 ps
   * - ``warp0_data[128]``
     - rise
     - 234.9 ps
     - 242.7 ps
     - 211.7 ps
     - 23.3 ps
   * - ``warp1_data[164]``
     - rise
     - 253.8 ps
     - 263.0 ps
     - 228.9 ps
     - 24.8 ps

The handshake outputs are ANDed with the reset synchronizer's output, whose
path is the latest, so the view is 34.1 to 130.5 ps later than their earliest
clock-to-output. The gap is largest on ``warp{p}_valid`` (101.4 to 130.5 ps),
followed by ``xfer{p}_ready`` (49.7 to 82.0 ps) and ``xfer{p}_pass_ack``
(34.1 to 47.1 ps). Over every data bit the view is at most 25.4 ps late
(``warp1_data[153]`` rising). The FF view is also earlier than the latest flat
path at 3 fF on every output, by 7.6 to 16.4 ps on the outputs in the table,
by 2.4 to 16.4 ps on every output but ``scan_out``, and by 11.7 to 24.4 ps on
``scan_out``. The cause was not traced, and the SS view was not compared with
flat timing.

The ``scan_out`` tables of the FF view start at 11.52 fF (23.04 fF on chains
0, 3, 4 and 6). From 23.04 fF up they lie below even the earliest flat figure,
and on chain 7 from 11.52 fF up (``scan_out[0]`` falling at 23.04 fF is
372.6 ps in the view and 419.4 to 474.1 ps flat). These pins are driven by the
last flop of each chain over a long wire, which the view does not follow.
Time ``scan_out`` in shift mode from the SS view with margin, or flat.

The view's hold requirement at the inputs is below flat timing's, which
makes hold look better at the top than it is. Flat figures include the SDC's
10 ps hold uncertainty.

.. list-table:: Hold requirement at the inputs at FF, from the clock edge at the pin (run r43)
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Inputs
     - Bits
     - FF view
     - Flat
     - View less flat
   * - ``xfer{p}_tags``
     - 384
     - 93.3 to 129.6 ps
     - 116.4 to 150.9 ps
     - -24.5 to -19.9 ps
   * - ``xfer{p}_tile``
     - 24
     - 97.5 to 123.6 ps
     - 120.8 to 145.8 ps
     - -24.5 to -20.3 ps
   * - ``xfer{p}_valid``, ``_first``, ``_pass_end``
     - 6
     - 98.1 to 125.7 ps
     - 121.4 to 148.3 ps
     - -24.3 to -20.4 ps
   * - ``warp{p}_ready``
     - 2
     - 107.7 to 122.5 ps
     - 129.5 to 146.4 ps
     - -24.3 to -21.5 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - 49
     - -9.6 to 45.4 ps
     - 8.7 to 62.4 ps
     - -18.3 to -15.9 ps
   * - ``scan_in``
     - 8
     - 38.2 to 120.2 ps
     - 53.1 to 143.4 ps
     - -25.2 to -14.9 ps

Hold view
~~~~~~~~~

You judge hold across the boundary with ``<rev>_FF_min.lib``. It is the FF
view with the clock-to-output tables (delay and transition, at every load of
the table) and the hold values replaced by flat figures of the block at FF.
Each clock-to-output is the earliest arrival at the pin, and each hold value is
the arrival at the input less the worst hold slack through it, both counted
from the clock edge at the clock pin. ``scripts/boundary_paths.tcl`` measures
them in OpenSTA from ``<rev>.v``, ``<rev>.spef`` and the copy of the functional
SDC, and ``scripts/min_view.py`` writes the view. The timer reduces an output
net once for its first load, so the script reads the parasitics again at each
load. Setup and clock tree arcs are those of the FF view, and the hold view is
used only for the early side. In OpenSTA you load both views of the FF corner
and propagate the top's clocks, because with ideal clocks the timer takes the
views' tree latency off every arc::

   read_liberty -max trp_FF.lib
   read_liberty -min trp_FF_min.lib
   ...
   set_propagated_clock [all_clocks]

This was run on the r21 views, with a top that holds only the ``trp``
instance and 3 fF on every output, and it has not been repeated on the r43
views. On the r21 views it gave ``warp0_valid`` rising 286.0 ps earliest and
372.1 ps latest (r21 flat 285.3 ps, r21 FF view 371.4 ps at 3 fF), and a hold
requirement of 131.5 ps at ``xfer1_tags[0]`` falling, as r21 flat timing does.
Both arrivals are 0.7 ps later than the figures at 3 fF, because the timer adds
the view's pin capacitance (0.57 fF in the r21 view) to the top's load. The
r43 figures that such a run would be compared with are 267.4 ps (flat) and
389.4 ps (FF view) for ``warp0_valid`` rising at 3 fF, and 136.1 ps for the
hold requirement at ``xfer1_tags[0]`` falling.

``gpu_clk``, ``ring_clk`` and ``scan_en`` (held at 0 in the functional mode)
have no hold value, and neither have the two reset pins, whose hold check the
SDC removes.

If you time the top flat instead, read ``<rev>.v`` with the top's netlist,
link the top, and read the block's parasitics onto its instance with
``read_spef -path <instance> <rev>.spef``, one corner a session. The hold
figures of a block inside a flat top read a few ps worse than alone. The block
repairs hold to a margin of 5 ps at FF, so hold at the top must be timed with
the block's parasitics and not taken from the block's own sign-off.

Resets and scan
---------------

Each reset pin passes a synchronizer inside the block, and both clocks must
run during either reset. The rules seen at the ports are in the TRP interface
(Resets).

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, seven on
``gpu_clk`` and chain 7 on ``ring_clk``. Each scan flop has only QN, so a chain
with an odd number of flops inverts and one with an even number does not. In
run r43, chains 0, 1, 3 and 5 have 1,553 flops and chain 7 has 511, so these
invert, and chains 2, 4 and 6 have 1,554 flops and do not. ``scan_en`` is
also the test enable of every clock gate. Use ``<rev>_shift.sdc`` for shift
timing, with both clocks at 10 ns.

Power and IR drop
-----------------

The block's grid has M1 and M2 rails, M5 and M6 straps and M7, with M8 and M9
for power only. The specification allows a static drop of 3% on each rail at
the typical corner (0.7 V), which is 21 mV on ``VDD`` and 21 mV on ``VSS``.
Sign-off run s33 on the r43 layout read 75.49 mW, and a drop within the
block of 0.680% (4.76 mV) on ``VDD`` and 0.728% (5.10 mV) on ``VSS``.
These are estimates, because the fakeram macros' power is only what their
Liberty and the specification's macro budget give.
Whatever the top's grid drops on the way to the M9 pins comes on top of the
block's own, so the top must keep its own share within the remaining 2.32%
(16.2 mV) of ``VDD`` and 2.27% (15.9 mV) of ``VSS``.

ECO revision
------------

The ECO revision is a patch to the frozen RTL and an edit of the routed base
database. The outline, the macros, the clock tree's cells, the pins and their
order, the supplies and both SDC files are those of the base revision. Only
the nets whose pins changed, plus any base nets routed again to clear a router
marker, differ from the base. Every other wire is the base's.

.. list-table:: What differs in the ECO revision
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``trp_eco`` against ``trp``
   * - Function
     - starvation close in each pipe, TRP interface (ECO revision)
   * - Cells
     - a patch of new gates and 28 flops joined to base nets of equal function. The patch stage removes and moves no base cell. It downsizes a listed set of base cells with ample slack to keep utilization in its band, and the setup swaps to SLVT after the route and the repair stage change some more masters. The repair stage also adds delay buffers before new scan links. The cell counts of r46 are in TRP release notes
   * - Clock
     - the 14 new flops of each pipe join ungated ``gpu_clk`` leaves near their place that clock no port-facing flop, at most three new and nine flops a leaf
   * - Scan
     - the 14 new flops of each pipe follow ``close_valid`` in its chain. In r46 both pipes' ``close_valid`` lie on chain 2, which grows from 1,554 to 1,582 flops and keeps its polarity at ``scan_out``
   * - Identity word
     - the same, so a testbench must be told which revision it runs
   * - Views
     - the ECO revision's own files, built with ``VIEWS_REVISION=trp_eco``

The ECO revision is the scripted ECO stage applied to the base layout of run
r43, with a repair stage on its routed database (run r46, sign-off run s38).
Its figures, of the kinds that this document gives for the base revision, are
in TRP release notes. The table shows where each one stands.

.. list-table:: ECO revision figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``trp_eco``
   * - Pin order, die
     - kept, and the ``[frozen]`` check of the ECO sign-off compares pins, pin order and outline with the base
   * - Clock tree latency at SS and FF
     - mean ``gpu_clk`` arrival at the port registers as sign-off reports it, and insertion at SS, in TRP release notes (base r43, sign-off run s33: 274.7 ps at SS and 181.7 ps at FF)
   * - Hold at FF inside the block
     - in TRP release notes
   * - FF view against flat timing
     - as in the base, ``trp_eco_FF_min.lib`` carries the flat figures, and ``check_views.py`` must pass on the views
   * - Power and IR drop
     - in TRP release notes

Speed grade
-----------

The speed grade ``trp_1100`` is the base revision's RTL laid out for a
1.1 GHz part. It has the module and cell name ``trp``, the same ports, pin
sides, pin layers and pin order as the base, and the function of the base
(without the starvation rule), so a top instantiates it in place of ``trp``.
You build its views with::

   make views VIEWS_REVISION=trp_1100

They read ``build/flow/results/asap7/trp/trp_1100`` and the grade's
constraints, ``constraints/trp_1100_func.sdc`` and ``trp_1100_shift.sdc``.

.. list-table:: What differs at the top (grade r44 with sign-off run s37, base r43 with sign-off run s33)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``trp``, ``trp_eco``
     - ``trp_1100``
   * - ``gpu_clk``
     - 1.0 GHz (1,000 ps)
     - 1.1 GHz (909 ps)
   * - Die
     - 219.078 x 176.040 um
     - 220.050 x 176.850 um
   * - Port registers about the block's mean clock arrival
     - within 50 ps
     - within 45 ps (5% of the period)
   * - Mean ``gpu_clk`` arrival at the registers, SS and FF
     - 274.7 and 181.7 ps (r43, sign-off run s33)
     - 270.8 and 179.1 ps
   * - Worst setup and hold inside the block (SS, FF)
     - +48.4 ps, +5.92 ps (r43, sign-off run s33)
     - +9.3 ps, +5.68 ps

The pins keep their order and layers along each edge, but the edges are
longer, so most pins move with the core. In r44, 1,021 of the 1,053 pins sit
elsewhere than in r43. Only 15 west pins near the south-west corner and the
first 17 south pins keep their places. Take the positions from
``trp_1100.lef`` or ``trp_1100_pins.txt``. The external delays that the block
was closed against are those of the base, in ps: 400 ps on the transfer ports and 500 ps on the
warp links, from the mean clock arrival at the block's registers. Counted so,
the block leaves 479 ps of each transfer cycle and 379 ps of each warp-link
cycle to its own paths, less the setup uncertainty of 30 ps already taken.

Hold inside the grade is 5.68 ps at FF (s37), against 5.92 ps in the base
(s33). The top, which times the block flat, has read hold a few ps worse than
the block alone (TRP specification, Clocks), so time the grade's hold flat with
its SPEF before tape-out, with the top's own OCV, as for the base.

What the top must check
-----------------------

The views do not cover the following, so the top must check them itself:

* hold across the boundary at FF with the hold view (or flat), with the top's
  own OCV on the ``trp`` cell,
* setup with the SS view, with the top's own driver at the clock and input
  pins and its own OCV,
* the skew between its port registers and the block's mean clock arrival,
  within 50 ps (45 ps for ``trp_1100``),
* its own static drop to the M9 pins, within 2.32% of ``VDD`` and 2.27% of
  ``VSS``,
* its own chain stitching and ``scan_en`` across the block,
* DRC and LVS with the block's GDS, in which the fakeram cells are empty,
* that both clocks run during either reset.
