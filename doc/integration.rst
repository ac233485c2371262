TRP integration notes
=====================

TRP is delivered as one hardened block for the tile engine's top level. You
build its views from the final layout with ``make views``, which writes them
to ``build/views`` and then checks them (``scripts/check_views.py``).

.. list-table:: Views
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``trp.gds``
     - the layout, ``6_final.gds`` of the flow, with the fakeram cells empty as the platform ships them
   * - ``trp.lef``
     - abstract: outline, pins, and obstructions on every layer that the block uses
   * - ``trp_SS.lib``, ``trp_FF.lib``
     - timing models at SS and FF, written one corner a session from the extracted layout
   * - ``trp.v``, ``trp_pwr.v``
     - the netlist, without and with supply pins, fill and tap cells left out
   * - ``trp.spef``
     - the extracted parasitics of the final layout
   * - ``trp_func.sdc``, ``trp_shift.sdc``
     - the constraints of each mode as the timer read them on the built tree

Outline and pins
----------------

The die is 223.344 x 179.550 um. The signal pins are on M4 on the west and
east edges and on M5 on the south edge, in the order that the TRP specification gives (Pins).
The transfer ports face the hidden-surface unit on the west edge, the warp
links face the shader cores on the east edge, and the ring, scan and reset pins
are on the south edge, with ``gpu_clk`` at the south-west corner.

Signals use M2 to M7. M8 and M9 carry power only. ``VDD`` and ``VSS`` are
pins on the M9 straps (1.6 um wide, 21.6 um pitch), which the top's grid must
reach from above. The block has no second supply.

Clocks
------

``gpu_clk`` (1.0 GHz) must arrive at the pin from the neighbor's clock spine at
the south-west corner. ``ring_clk`` (100 MHz) is unrelated to ``gpu_clk``, and
every crossing between them is synchronized inside the block. The tree's
latency from the pin, without the driving cell, as the timing models give it
for the layout of run s07:

.. list-table:: Clock tree latency from the pin, rising edge
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS, shortest to longest
     - FF, shortest to longest
   * - ``gpu_clk``
     - 210 to 282 ps
     - 145 to 201 ps
   * - ``ring_clk``
     - 100 to 116 ps
     - 68 to 80 ps

The port budgets of the TRP specification (Timing budget) count from the mean clock
arrival at the block's registers, so the top must clock its own port
registers within 50 ps of that mean.

Timing views
------------

The Liberty models were written without the driving cell of the block's SDC,
so that the top's own driver is not counted twice. Note two limits of the
models, both from the tool that writes them:

* Each arc carries the latest path. At FF the earliest clock-to-output of an
  output can be about 90 ps shorter than the model's (``warp0_valid``: 306 ps
  against 398 ps on the s02 layout), so the FF model must not be used for hold
  at the top. Judge hold across the boundary flat, with ``trp.v`` and
  ``trp.spef``.
* The models carry no derate. Apply the top's own 5% OCV to the ``trp`` cell.

Resets and scan
---------------

Each reset pin passes a synchronizer inside the block, and both clocks must run
during either reset. The rules seen at the ports are in the TRP interface
(Resets).

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, seven on
``gpu_clk`` and chain 7 on ``ring_clk``. The chains invert, because the scan
flop has only QN. ``scan_en`` is also the test enable of every clock gate.
