Speed grade trials at 909 ps: the base RTL against two RTL changes
==================================================================

Run ``r41`` lays out the 1.1 GHz grade three ways, each in its own flow variant with the grade's
settings (``grade/config.mk``, the constraints of ``constraints/trp_1100_flow.sdc`` with
``gpu_clk`` at 909 ps) and, for this first layout, the base's outline:

* A: the base RTL, unchanged.
* B1: the base RTL with ``warp{p}_ready`` moved to the end of its cones in the warp queue (both
  next states of the pointers, the macro's chip enable, write enable and address, the output
  stage's loads and valid bits formed for a ready and a stalled link, and ready selecting last
  through an instantiated AO22 cell), and the group tag register duplicated into five copies, one
  for each pair of bin table entries. The patch is ``runs/r41_grade_rtl_trial.patch``.
* B2: B1 and the close word built as two whole words (the entries whose tag equals the group's,
  and the oldest leaving or oldest live entry), with the hit decision selecting last.

The three follow r40, which timed the base layout ``r21`` at 909 ps and found 106 failing
endpoints, all on the ready paths and the scanner to bin table paths. B1 and B2 address exactly
those classes. All three were judged at placement and global route, and A was then routed and
timed with sign-off's extraction.

Results
-------

Placed figures are at SS with wires estimated from placement and ideal clocks, from
``scripts/path_classes.tcl``. The tree and global-route figures are the flow's own repair reports
(``4_1_cts.log``, ``5_1_grt.log``), setup at SS and hold at FF.

======================================== ============ ============ ============
Figure                                   A            B1           B2
======================================== ============ ============ ============
Synthesized cells, area                  40,079,      40,902,      44,600,
                                         17,470.9 um² 17,548.0 um² 18,043.3 um²
Placed area (cells, taps, macros)        18,785 um²   18,871 um²   19,318 um²
Placed worst setup                       +17.1 ps     -3.4 ps      -3.7 ps
After the tree: setup, hold              +1.9, -2.3   +1.3, -11.9  +0.5, +5.0
Global route: setup, hold                +0.37, +5.36 +9.82, +9.00 +1.22, +9.01
Global-route wire, overflow              468,286 um,  468,065 um,  541,769 um,
                                         0            0            0
Area at global route                     19,357 um²   19,435 um²   19,913 um²
======================================== ============ ============ ============

At placement A's classes below 60 ps were ``warp1_valid`` (+17.1 ps) and ``warp0_valid``
(+18.4 ps), then ``warp1_ready`` (+32.2) and ``warp0_ready`` (+33.6); the scanner to bin table
class was above 60 ps. In B1 and B2 only ``warp{p}_valid`` was below 60 ps, at -3.4 and -3.7 ps,
through the synchronized reset and its three placement buffers to the output AND. After the
tree, B1's hold repair came back to 3 buffers and left -11.9 ps at a queue macro's address pin;
its global-route repair then met hold with 860 buffers. B2's second close word took 16% more
global-route wire and gave back most of B1's setup gain.

A was then routed in detail, with the hold ECO and the final stage, and timed by sign-off's
``parasitics``, ``slack`` and ``clocks`` checks (``signoff run signoff/trp_1100.toml --only
parasitics,slack,clocks``), which passed: setup +8.1 ps at SS and +149.8 ps at FF, hold +21.4 ps
at SS and +5.2 ps at FF, port skew 28.1 ps against 45.5 ps, clock-pin slew 51.2 ps at TT against
60 ps. Its utilization came to 52.489% (44,938 cells) in the base's outline. By class, with
``make path-classes`` on that run:

=================================== ============== ==================
Class                               r21 at 909 ps  A, routed at 909 ps
=================================== ============== ==================
``warp0_ready``                     -69.7          +18.3
``warp1_ready``                     -60.3          +17.3
queue macro writes, pipe 0, 1       -54.7, -60.3   +19.3, +21.2
scanner to bin table, pipe 0        -51.8          +30.7
scanner to bin table, pipe 1        -22.7          +8.1
queue state to bin table, pipe 1    +9.0           +28.4
=================================== ============== ==================

Decision
--------

A layout built at 909 ps closes every class without an RTL change: the flow's repair at 909 ps
keeps the ready paths free of hold delay on their shared part, and the tree and placement hold the
scanner to bin table paths. The grade therefore keeps the base's RTL, and its synthesized netlist
equals the base's but for the source paths in its attributes. B1 gains 9 ps of setup at global
route for 77 um² and 88 flops, and B2 costs 16% more wire; neither is taken. The grade's outline
is derived from A's routed area, 19,357 um² of cells, taps and macros (``grade/outline.tcl``).

The patch of B1 passed the bench at a 912 ps period, coverage (100% of lines and branches) and
mutants (30 of 30, 20 of 20) before it was set aside, and one review of B2's patch, which holds
B1's changes, against the specification found no case in which the ports behave differently. It
stays in ``runs/`` as the record of the trial.

What was not run
----------------

B2 was not routed. B1's detailed route was started and stopped in its third optimization
iteration, so that the grade's own route would not run beside it, and B1 has no routed figure. A
was not run through the whole sign-off command, only the checks named above, because its outline
is not the grade's.
