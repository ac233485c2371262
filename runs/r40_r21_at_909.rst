The base layout at 909 ps, by path class
========================================

Run ``r40`` times the base layout ``r21`` under the 1.1 GHz grade's functional constraints
(``constraints/trp_1100_func.sdc``: ``gpu_clk`` at 909 ps, the external delays in ps unchanged and
counted from the mean clock arrival, the crossing bounds restated as 909 ps). It changes no design
file. Its table decides which class the grade fixes in the RTL, which by placement and which by the
clock tree.

How it was measured
-------------------

``make path-classes`` runs ``scripts/path_classes.sh``, which runs ``scripts/path_classes.tcl`` at
SS and FF, one corner a session, on the routed database with sign-off's extraction and clocks
propagated, and on the placed database with wires estimated from placement and ideal clocks. The
Liberty files are sign-off's copies, whose clock gates are timed. Each class is searched on its own
as a set of startpoints and a set of endpoints, so a class shows even where another class has the
worst path to the same endpoint; "anything else" holds the endpoints that no class reaches. The
databases and parasitics are those of the sign-off run of release 1.1's base (``s28``, the
``--release`` run on the layout that ``s24`` rebuilt), equal to ``r21``. At 1,000 ps the script
gives the same worst setup slack as that sign-off run, +21.3 ps at SS.

Routed, SS
----------

Worst setup slack -69.7 ps, 106 failing endpoints; worst hold slack +25.0 ps (hold does not depend
on the period). Endpoints count in each class with a path to them below the limit, 40 ps here.

=================================== ======= ======== =========
Class                               Failing Below 40 Worst, ps
=================================== ======= ======== =========
``warp0_ready``                          16       38     -69.7
``warp1_ready``                          11       37     -60.3
queue macro writes, pipe 1                2        8     -60.3
queue macro writes, pipe 0                7        8     -54.7
scanner to bin table, pipe 0             69      239     -51.8
scanner to bin table, pipe 1             10      126     -22.7
bin table loop, pipe 0                    0       43      +6.4
queue state to bin table, pipe 0          0       38      +7.7
queue state to bin table, pipe 1          0       17      +9.0
``warp0_valid`` and data                  0        1     +12.5
anything else (scanner S1 to FIFO)        0        1     +27.2
=================================== ======= ======== =========

No path from the close register, of the splitter pick, of the tag-buffer reads or writes, of the
transfer inputs or outputs, or of the counters is below 40 ps, nor pipe 1's bin table loop or
``warp1_valid``. The queue macro's failing writes are ``warp{p}_ready`` paths to its chip enable and
address, so they belong to the ready class.

At FF nothing is below 40 ps: the worst setup slack is +114.9 ps and the worst hold slack +5.4 ps.

The ready paths
---------------

``warp0_ready`` enters 500 ps after the mean clock arrival and ends at the read pointer::

                      500.0  786.3 ^ input external delay
     1    4.5   23.2    9.5  795.7 ^ warp0_ready (in)
     4    8.7   51.2   35.4  831.1 ^ input212/Y (BUFx2_ASAP7_75t_SL)
     1    1.1   26.6   20.9  852.0 v _55867_/Y (NAND2x1_ASAP7_75t_L)
     2    1.8   41.8   91.6  943.6 v hold8006/Y (HB4xp67_ASAP7_75t_L)
     3    3.2   34.2   44.0  987.6 v _55879_/Y (AO221x1_ASAP7_75t_SL)
     3    2.5   31.5   47.6 1035.2 v _56708_/Y (OR3x1_ASAP7_75t_L)
     4    3.3   22.5   32.3 1067.5 v _56709_/Y (OR2x2_ASAP7_75t_SL)
     4    3.2   37.7   49.3 1116.7 v _56710_/Y (OR3x1_ASAP7_75t_L)
     1    0.7   12.9   39.0 1155.8 ^ _56711_/Y (XNOR2x2_ASAP7_75t_L)
     1    0.6   14.6   21.8 1177.6 ^ _56712_/Y (AND2x2_ASAP7_75t_L)
                            1177.6   data arrival time
                             -69.7   slack (VIOLATED)

Two causes show. Synthesis folded the pointer's enable into the increment, so that the ready
decision reaches the flop through the carry chain (OR3, OR2, OR3, XNOR) instead of one final mux,
and the hold repair at 1,000 ps put a 92 ps delay cell on the shared part of the path, where the
setup slack then had room. At placement, before any hold repair and with ideal clocks, the same
class keeps +15.4 and +23.6 ps. The RTL moves ready to the end of each cone (the pointers, the
macro's chip enable and address, the output stage's loads), and the grade's hold repair runs at
909 ps, where it must keep setup.

The scanner to bin table paths
------------------------------

Pipe 0's worst path runs from the group tag register through the tag compare to the close
register::

    12   12.6  126.9  122.4  408.0 v u_pipe0.u_scanner.grp_tag[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.5   20.2   64.0  471.9 ^ _36410_/Y (XOR2x2_ASAP7_75t_L)
     7   11.0  120.9   64.1  581.3 ^ _36423_/Y (OR5x1_ASAP7_75t_SL)
    12   12.0  134.1   81.0  705.5 ^ _36514_/Y (AND4x1_ASAP7_75t_SL)
     5    4.6  108.8   68.7  774.2 v _53224_/Y (AOI221x1_ASAP7_75t_L)
    43   45.6   82.2   48.9  823.1 v place4646/Y (BUFx6f_ASAP7_75t_L)
    43   51.7   93.5  138.6  961.7 v place4643/Y (BUFx6f_ASAP7_75t_L)
     1    1.3   21.6   47.4 1107.2 v _54472_/Y (OA211x2_ASAP7_75t_L)
                            1171.2   data arrival time
                             -51.8   slack (VIOLATED)

It launches at 285.5 ps and is captured at 246.5 ps (after the common part), so 39 ps of it is
clock skew, and at zero skew it still misses by about 13 ps. The tag register drives twelve loads
(122 ps), and the close select that the hit decision gives fans out over the 219 bits of the close
word through two buffers of 43 loads (190 ps). At placement this class keeps +43.8 ps (pipe 0) and
+56.9 ps (pipe 1). The RTL duplicates the group tag register per pair of bin table entries and
moves the hit decision to the end of the close word's cone; the tree then balances the launch and
capture.

Placed, SS
----------

Worst setup slack +3.7 ps, none failing; worst hold slack -12.1 ps before any hold repair. Below
60 ps: ``warp0_valid`` +3.7 ps (the synchronized reset through the output AND, whose three placement
buffers the tree and route later shorten), ``warp1_ready`` +15.4, ``warp0_ready`` +23.6,
``warp1_valid`` +36.6, queue macro writes +38.7 and +40.3, scanner to bin table +43.8 and +56.9,
queue state to bin table +46.0, transfer outputs +59.9 ps. At FF the worst setup slack is +153.4 ps.

What was not run
----------------

The shift mode was not timed at 909 ps, since its clocks stay at 10 ns. The report shows setup;
hold was read only as the worst slack of each run.
