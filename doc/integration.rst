TRP integration notes
=====================

TRP is delivered to the tile engine's top level as one hardened block in two
revisions. The base revision is ``trp``. The ECO revision, ``trp_eco``, adds
the starvation rule of the TRP specification (ECO revision). Both have the
module and cell name ``trp``, the same ports and the same outline, so the top
instantiates one of them and never both.

The figures in these notes that come from a layout or its views are from the
layouts of release 1.2 (runs r21, r35 and r42) and their views. The layouts of
the current RTL (runs r43, r45 and r44) have not had their views written, so
these figures are not yet theirs. The pins, their order and the outlines are
the same.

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

The figures in this section are from the base layout of run r21. The die is
219.078 x 176.040 um, and the ECO revision keeps it. There are 1,053 signal
pins and no pin on the north edge. West and east pins are counted from south
to north, south pins from west to east, as ``<rev>_pins.txt`` gives them.

.. list-table:: Pins by edge (run r21)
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

.. list-table:: Clock tree latency from the pin in the timing views, rise and fall (run r21)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - SS, earliest
     - SS, latest
     - FF, earliest
     - FF, latest
   * - ``gpu_clk``
     - 205.8 / 219.9 ps
     - 279.8 / 299.4 ps
     - 147.3 / 153.1 ps
     - 197.4 / 207.9 ps
   * - ``ring_clk``
     - 105.2 / 115.0 ps
     - 125.6 / 136.1 ps
     - 71.7 / 73.6 ps
     - 87.9 / 91.4 ps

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

.. list-table:: Clock-to-output at FF, FF view against flat timing (run r21, 3 fF)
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
     - 371.4 ps
     - 386.4 ps
     - 285.3 ps
     - 86.0 ps
   * - ``warp0_valid``
     - fall
     - 386.4 ps
     - 402.3 ps
     - 286.0 ps
     - 100.4 ps
   * - ``warp1_valid``
     - rise
     - 357.4 ps
     - 371.4 ps
     - 269.6 ps
     - 87.8 ps
   * - ``warp1_valid``
     - fall
     - 363.7 ps
     - 378.2 ps
     - 274.3 ps
     - 89.4 ps
   * - ``xfer0_ready``
     - rise
     - 297.0 ps
     - 308.1 ps
     - 253.4 ps
     - 43.6 ps
   * - ``xfer1_ready``
     - fall
     - 299.8 ps
     - 311.1 ps
     - 253.9 ps
     - 45.9 ps
   * - ``xfer0_pass_ack``
     - fall
     - 392.6 ps
     - 408.2 ps
     - 283.0 ps
     - 109.6 ps
   * - ``xfer1_pass_ack``
     - rise
     - 383.0 ps
     - 398.0 ps
     - 282.3 ps
     - 100.7 ps
   * - ``warp0_data[0]``
     - rise
     - 228.9 ps
     - 236.7 ps
     - 205.8 ps
     - 23.1 ps
   * - ``warp0_data[128]``
     - rise
     - 228.7 ps
     - 236.0 ps
     - 205.6 ps
     - 23.1 ps
   * - ``warp1_data[164]``
     - rise
     - 253.3 ps
     - 261.9 ps
     - 228.3 ps
     - 25.0 ps

The handshake outputs are ANDed with the reset synchronizer's output, whose
path is the latest, so the view is 86 to 110 ps later than their earliest
clock-to-output. Over every data bit the view is at most 25.5 ps late
(``warp1_data[100]`` rising). On the outputs in the table the FF view is also
7 to 16 ps earlier than the latest flat path at 3 fF, and on every output but
``scan_out`` it is 2.6 to 15.9 ps earlier. The cause was not traced, and the
SS view was not compared with flat timing.

The ``scan_out`` tables of the FF view start at 11.52 fF (23.04 fF on chains
0, 3 and 6), and from 23.04 fF up they lie below even the earliest flat figure
(``scan_out[0]`` falling at 23.04 fF: 326.0 ps in the view, 365.3 to 413.7 ps
flat). These pins are driven by the last flop of each chain over a long wire,
which the view does not follow. Time ``scan_out`` in shift mode from the SS
view with margin, or flat.

The view's hold requirement at the inputs is below flat timing's, which
makes hold look better at the top than it is. Flat figures include the SDC's
10 ps hold uncertainty.

.. list-table:: Hold requirement at the inputs at FF, from the clock edge at the pin (run r21)
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Inputs
     - Bits
     - FF view
     - Flat
     - View less flat
   * - ``xfer{p}_tags``
     - 384
     - 85.5 to 120.3 ps
     - 108.4 to 141.3 ps
     - -24.7 to -19.9 ps
   * - ``xfer{p}_tile``
     - 24
     - 87.2 to 119.8 ps
     - 110.3 to 141.3 ps
     - -24.6 to -21.2 ps
   * - ``xfer{p}_valid``, ``_first``, ``_pass_end``
     - 6
     - 89.3 to 116.7 ps
     - 112.8 to 138.5 ps
     - -24.0 to -20.2 ps
   * - ``warp{p}_ready``
     - 2
     - 109.8 to 122.9 ps
     - 131.3 to 144.9 ps
     - -24.1 to -21.4 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - 49
     - -4.9 to 40.8 ps
     - 13.4 to 56.7 ps
     - -18.3 to -15.9 ps
   * - ``scan_in``
     - 8
     - 41.8 to 111.4 ps
     - 57.9 to 134.6 ps
     - -23.2 to -16.1 ps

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
instance and 3 fF on every output. It gave ``warp0_valid`` rising 286.0 ps
earliest and 372.1 ps latest (flat 285.3 ps, FF view 371.4 ps at 3 fF), and a
hold requirement of 131.5 ps at ``xfer1_tags[0]`` falling, as flat timing
does. Both arrivals are 0.7 ps later than the figures at 3 fF, because the
timer adds the view's pin capacitance (0.57 fF) to the top's load.

``gpu_clk``, ``ring_clk`` and ``scan_en`` (held at 0 in the functional mode)
have no hold value, and neither have the two reset pins, whose hold check the
SDC removes.

If you time the top flat instead, read ``<rev>.v`` with the top's netlist,
link the top, and read the block's parasitics onto its instance with
``read_spef -path <instance> <rev>.spef``, one corner a session. The hold
figures of a block inside a flat top read a few ps worse than alone, which is
why the block repairs hold to a 9 ps margin.

Resets and scan
---------------

Each reset pin passes a synchronizer inside the block, and both clocks must
run during either reset. The rules seen at the ports are in the TRP interface
(Resets).

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, seven on
``gpu_clk`` and chain 7 on ``ring_clk``. Each scan flop has only QN, so a chain
with an odd number of flops inverts (chains 0, 1, 3, 5 and 7 in run r21, of
1,553 and 509 flops) and one with an even number (chains 2, 4 and 6, of 1,554)
does not. ``scan_en`` is also the test enable of every clock gate.
Use ``<rev>_shift.sdc`` for shift timing, with both clocks at 10 ns.

Power and IR drop
-----------------

The block's grid has M1 and M2 rails, M5 and M6 straps and M7, with M8 and M9
for power only. The specification allows a static drop of 3% on each rail at
the typical corner (0.7 V), which is 21 mV on ``VDD`` and 21 mV on ``VSS``.
Sign-off of run s10 on the r21 layout read 75.36 mW, and a drop within the
block of 0.681% (4.77 mV) on ``VDD`` and 0.729% (5.10 mV) on ``VSS``.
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
     - a patch of new gates and 28 flops joined to base nets of equal function. The patch stage removes and moves no base cell. It downsizes a listed set of base cells with ample slack to keep utilization in its band, and the setup swaps to SLVT after the route change some more masters. Release 1.1's cell counts are in TRP release notes and in the run record ECO with electrical margins and fewer swaps
   * - Clock
     - the 14 new flops of each pipe join ungated ``gpu_clk`` leaves near their place that clock no port-facing flop, at most three new and nine flops a leaf
   * - Scan
     - the 14 new flops of each pipe follow ``close_valid`` in its chain, so that chain grows by 14 and keeps its polarity at ``scan_out``
   * - Identity word
     - the same, so a testbench must be told which revision it runs
   * - Views
     - the ECO revision's own files, built with ``VIEWS_REVISION=trp_eco``

The ECO revision of release 1.1 is the layout of run r35: the patch stage of
run r34 and a route whose later rounds take up only the nets that the router's
markers name. Its figures, of the kinds that this document gives for the base
revision, are in TRP release notes and in the run record ECO route on the
markers' own nets.
The table shows where each one stands.

.. list-table:: ECO revision figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``trp_eco``
   * - Pin order, die
     - kept, and the ``[frozen]`` check of the ECO sign-off compares pins, pin order and outline with the base
   * - Clock tree latency at SS and FF
     - mean ``gpu_clk`` arrival at the port registers as sign-off reports it, and insertion at SS, in TRP release notes (base, s10: 267.4 ps at SS and 176.4 ps at FF)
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

.. list-table:: What differs at the top (run r42, sign-off run s30)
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
     - 267.4 and 176.4 ps (r21, sign-off run s28)
     - 285.6 and 190.1 ps
   * - Worst setup and hold inside the block (SS, FF)
     - +21.3 ps, +5.36 ps
     - +13.5 ps, +2.96 ps

The pins keep their order along each edge, but the edges are longer, so
every pin's position moves with the core; take it from ``trp_1100.lef`` or
``trp_1100_pins.txt``. The external delays that the block was closed against
are those of the base, in ps: 400 ps on the transfer ports and 500 ps on the
warp links, from the mean clock arrival at the block's registers. Counted so,
the block leaves 479 ps of each transfer cycle and 379 ps of each warp-link
cycle to its own paths, less the setup uncertainty of 30 ps already taken.

Hold inside the grade is 2.96 ps at FF, against 5.36 ps in the base. The top,
which times the block flat, has read hold a few ps worse than the block alone
(TRP specification, Clocks), so time the grade's hold flat with its SPEF
before tape-out, with the top's own OCV.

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
