Sign-off trial on the placed database
=====================================

Run ``s01``: the netlist checks of ``signoff run signoff/trp.toml`` on the placed database of ``r06``,
given to sign-off as the final database with ``-D results=build/trial`` (a folder holding copies of
``1_2_yosys.v`` and ``3_place.odb`` as ``6_final.odb``). The scan chains are stitched at that stage,
so these checks see the netlist that the layout will carry, less the clock tree and the repair
buffers. Layout, timing and deck checks were not run.

The first pass (``--only size,structure,crossings``) failed two checks::

  fail constant_output: 74 constant outputs not listed under [[allow]] what = "constant_output":
       warp0_data[219], warp0_data[220], ...
  fail unlisted/func: 456 crossings with no [[crossing]] entry: gpu_rst_n (asynchronous) to
       u_gpu_reset.u_stage2 (gpu_clk), ring_rst_n (asynchronous) to u_ring_reset.stage1 (ring_clk), ...

Bits 255:219 of the warp word are zero by its layout, so they were listed with that reason. The
crossings are the design's own: the two reset synchronizers, the gpu reset seen in ring_clk, the
counter request and acknowledge, the clear and freeze levels, and the 448 held counter bits copied
into ring_clk. Each scheme got a ``[[crossing]]`` entry with its reason, and the second pass and a
third (``--only gatesim,equiv,rtl``) gave::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed, 40 s     (compared with scan_en = 0)
  PASS  gatesim      24 of 24 items passed, 276 s
  PASS  rtl          6 of 6 items passed, 308 s

The crossings check judges structure only. Gray coding, pulse width and the stability of the held
counters rest on the bench (``test=ring``, ``test=gpu_reset``). Shift mode was not searched for
crossings, since no chain mixes clocks. These results are for the placed netlist and must be seen
again on the routed one.
