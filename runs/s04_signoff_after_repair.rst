Sign-off after the repair stage
===============================

Run ``s04``: ``make signoff`` on the layout of ``r14`` (sign-off run with ``--record``, then the
own checks). ``SIGNOFF FAIL``, 22 checks passed.

Passed against ``s03``: the clock-pin slew at TT (every clock gate of more than 50 ps at SS had
become ``ICGx5``), the port buffers, setup (+10.8 ps at SS) and hold (+0.5 ps at FF). The own
checks passed: scan shift through all eight chains (1,553 to 1,554 flops on ``gpu_clk``, 509 on
``ring_clk``), no unknown control output after reset, SLVT share 9.01%, gpu_clk insertion 302.4 ps
and skew 67.0 ps at SS, and 1,679 and 2,095 um2 of free rows beside the close registers.

Failed::

  FAIL  electrical   slew/func/FF: 12 pins over; worst _61739_/A 0.3235 ns (at most 0.32)
  FAIL  lvs          gds/wires: 12 wires, vias or pins of the database are missing from the GDS:
                     on M2 at 118.554 50.337 um, on M2 at 170.436 54.585 um, ...
  OPEN  drc          rule/V1.M2.EN.2: 15587, rule/M3.S.6: 1208, rule/M2.S.6: 188, rule/V1.S.3: 9,
                     rule/M2.S.2: 1
  OPEN  routing      rules/Min_Area/M2: 16867, rules/Corner_Spacing/M3: 2811, rules/Min_Area/M3: 1175,
                     rules/Min_Area/M4: 536, rules/Corner_Spacing/M4: 445, ...

The twelve slew pins share one net, ``net5773``, whose ``BUFx10_ASAP7_75t_L`` drives 81 loads.
The missing GDS shapes are 3 nm M2 stubs with no end extension that run toward smaller
coordinates, such as ``( 118560 * ) ( 118557 * 0 )`` in ``6_final.def``. The DRC and routing
markers come from the repair stage's second route (``r14``), which the flow no longer runs.
