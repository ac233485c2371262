ECO revision on the repaired base
=================================

Run ``r45`` is the ECO revision ``trp_eco``: its scripted stage (``make eco-final``) on the routed
base ``r43``, from the files of commit ``3d7e29a`` in the working checkout. It needed three changes
to the stage before it ran on the new base; sign-off on it is ``s36``.

What stopped the stage on r43
-----------------------------

1. ``scripts/eco_patch.py`` found no net for pipe 1's entry 6 live and tag-equal term, which the
   port map names for the patch's input ``live_tag[6]`` and output ``live_tag_open[6]``. Synthesis
   had split the term's complement into two nets, an OR3 that folds the live bit into the low bits
   of the tag compare and an OR5 of the rest, and the three gates that read the term take both
   nets in one OR group: the OA211 of the hit term and the OR3 and NOR3 of ``match[6]``. The
   script now probes, for each product of the map without a net, the OR of every pair of nets in
   one OR group of a gate near the product's factors (165 pairs here), matches the probes against
   the product with ABC, adds an OR2 that joins the pair that matches, feeds the patch from it, and
   moves the pair pins of those gates to the patch's output. The other 19 entries have their net.
2. ``flow/eco_patch.tcl`` gave the existing cells that its design repair had sized their masters
   back after holding them again, which ODB refuses (ODB-0368). On ``r21`` the repair had sized
   none; on ``r43`` it sized two. The masters are now restored first.
3. Its timing repair of the patch stopped on RSZ-3006, a buffer before the patch's loads of a base
   net whose other loads are held. The repair now leaves out the split-load move, and would repair
   by sizing and Vt swaps alone if buffering stopped it again; it did not.

The final proof of the script passed: the database with the plan applied equals the ECO netlist
at all 26,550 endpoint pins (ABC fraig), 8 scan outputs left out.

Patch and layout
----------------

``make eco-patch`` on ``r43``: the patch holds 364 gates (174 in pipe 0, 171 in pipe 1 and 19 copied
gates ahead of ``pass_pending`` and ``pass_ack``) and 28 registers, 38.7 um² before its repair, and
288 pins of existing cells move to its outputs. To keep utilization in the band the stage downsizes
123 base cells (``r35`` on ``r21``: 302), to 52.4949%, with no downsized cell under 80 ps of setup at
its output; no existing cell moves. On the global route the patch pins have +95.5 ps of setup.

``make eco-final``: the route took four rounds, each a session of its own (1,088 nets in the first,
then 264, 4 and 391 nets that the markers named or lay under), and the fourth left no marker; 659
nets were routed again in all. The hold report found two new scan links short at FF (-0.50 and
+1.52 ps on ``u_pipe1.u_bin_table.starve_pick[1]`` and ``[3]``/SI); the stage applies no hold
delay after the route, by design, since its patch stage delays the short endpoints ahead of it.
The setup swaps took one existing cell to SLVT (setup from -2.48 to +28.17 ps at SS on the flow's
extraction).

Sign-off
--------

``s36`` (``signoff run signoff/trp_eco.toml --record``) gives SIGNOFF FAIL with 27 checks passing
and two failing:

* ``slack``: hold at FF, -0.504 ps on one endpoint, ``u_pipe1.u_bin_table.starve_pick[0]`` to
  ``starve_pick[1]``/SI, a scan link between two of the patch's new registers (the one the hold
  report had named).
* ``electrical``: four clock gate SE pins of pipe 1's bin table slot gates at 320.6 ps of slew at
  SS against 320 ps (``g_entry[4]`` and ``g_entry[9]``, slot 3, among them); they read 292.5 ps at
  TT.

Everything else passes: setup +28.2 ps at SS and +215.1 ps at FF, hold +20.0 ps at SS, port skew
28.4 ps, clock-pin slew 47.4 ps at TT, static drop 0.73%, utilization 52.495%, 44,981 placed cells,
386,400 um of wire, 75.6 mW on the workload; ``frozen`` reads no change to the clock tree, pins,
pin order or outline, and ``drc``, ``lvs`` and ``routing`` are clean.

Own checks and wires
--------------------

The own checks pass on ``r45``: scan shift through all 8 chains, no unknown output after reset,
insertion 304.7 ps and skew 68.7 ps at SS, SLVT share 14.61%. ``make eco-wires`` finds 1,499 of
46,298 nets whose wires differ from ``r43``: 524 new nets, 400 routed again, 316 with a cell that
took a smaller size, 246 whose pins changed in the patch, 6 without a wire left, 4 with patch
rectangles only, and 3 with no reason known (``balance_149_net7198``, ``net6297``, ``net6466``),
each with one wire entry that only the ECO has. It fails on those three.

What is open
------------

Both misses are within a picosecond and both are mendable on the routed database: the slew by
swapping the SE net's driver to SLVT or a larger size, which changes no wire, as the grade's slew
repair does, and the hold by a delay cell before the one SI pin, routed as the hold ECO routes its
delays. Neither has been run yet; with the final stage and a sign-off run again they take about
45 minutes. The three nets without a reason need their extra wire entries read to find one, or a
reason class for them in ``scripts/wire_compare.py``.

