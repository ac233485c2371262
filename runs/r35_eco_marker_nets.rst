ECO route on the markers' own nets
==================================

Run ``r35`` builds the ECO revision ``trp_eco`` again on the routed base database of ``r21``, in
the fresh clone of sign-off run ``s24``, by ``make signoff`` at commit ``8a57a30`` (sign-off run
``s26``). The base stages were up to date by the content of their inputs, since no base input
changed after ``s24`` rebuilt ``r21``; every ECO stage ran again, since the route recipe in
``scripts/Makefile.eco`` changed. The ECO RTL, testbench, models and limits, and the patch stage,
are those of ``r34``. The change answers the one goal that ``r34`` left open: 2,682 nets routed
again, against at most 2,000.

Cause
-----

``r34``'s route took up 1,159 base nets that neither the patch nor a downsized cell touches,
because its second round routed again the nets that each marker of the first round names and the
signal nets of every cell within 0.5 um of a marker: 1,922 nets for 355 markers. The markers
themselves, read from the first round's log of ``r34`` (its ``marker on a net routed here``
lines), name 272 nets, and only 118 of them are neither the patch's nor a downsized cell's nets
(``5_5_patch_nets.txt`` and ``5_5_patch_downsized_nets.txt``). The first round of ``r35`` left
the same 355 markers: 187 shorts, 142 end-of-line rules (114 keep-outs, 28 spacings), 21 metal
spacings, 3 cut spacings and 2 cut shorts, each on a net routed in the round, against another
such net or a kept wire. Routing the nets that a marker names again is the direct repair; the
cells under a marker add nets that no marker names.

Change
------

``flow/eco_patch_route.tcl``: the second and third rounds route again only the nets that the last
round's markers name. The signal nets of every cell within 0.5 um of a marker are taken up only in
a fourth round, should markers be left after the third. ``scripts/Makefile.eco`` gives the route
eight sessions instead of six, so that four rounds and their restarts after a pin without access
fit.

Route
-----

======  ===========  ===============================================================
Round   Nets routed  Markers left
======  ===========  ===============================================================
1       1,506        355 on nets routed in the round, 91 on wires kept from before
2       305          1
3       2            none on nets routed in the round, 56 on wires that it did not route
======  ===========  ===============================================================

The first round is that of ``r34``, with the same markers. The route took three sessions, with no
stop on a pin without access, and about 67 minutes (23, 16 and 21 minutes of detailed routing).
The sessions peaked at 23.0, 23.1 and 35.9 GB: the third round's session peaks at about 36 GB as
in ``r34``, although it routes two nets. The 56 markers on wires that no round routed are the
detailed router's own markers on kept wires; sign-off's routing and DRC checks pass on the layout
(``router_violations`` 0, ``drc_violations`` 0).

The setup stage after the route::

  Setup ECO: routed, setup -26.17 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 1, 1 cells to SLVT, setup -13.25 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 2, 1 cells to SLVT, setup -7.77 ps at slow, hold 5.49 ps at fast
  Setup ECO: pass 3, 1 cells to SLVT, setup 5.79 ps at slow, hold 5.49 ps at fast
  Setup ECO: 3 cells swapped to SLVT, 1 of them existing cells

The swapped cells are two of the patch (``eco_starve0__225_`` and ``__224_``) and the base's
``_53224_``, an ``AOI221x1`` on the close path, the same existing cell as in ``r34``.

Results
-------

Sign-off run ``s26`` on ``r35`` (``make signoff`` at commit ``8a57a30``):

==========================================  =======================  =======================
Figure                                      ``r34`` (``s24``)        ``r35`` (``s26``)
==========================================  =======================  =======================
Patch gates and flops, before repair        370 and 28, 39.3 um2     370 and 28, 39.3 um2
Base cells downsized for area               302                      302
Cells swapped to SLVT after the route       4 (1 existing)           3 (1 existing)
Sign-off ``cells_resized``                  303                      303
Sign-off ``cells_added``                    437                      437
Sign-off ``cells_moved``                    0                        0
Sign-off ``nets_rerouted``                  2,682 (at most 2,000)    1,657 (at most 2,000)
Setup at SS / FF                            +5.9 / +205.1 ps         +5.8 / +205.9 ps
Hold at SS / FF                             +25.2 / +5.49 ps         +25.5 / +5.49 ps
Utilization                                 52.495%                  52.495%
Wire length                                 384,193 um               384,356 um
Nets whose wires differ from ``r21``        2,669                    1,656
Own checks                                  pass                     pass
==========================================  =======================  =======================

``make eco-wires`` on ``r35`` finds 1,656 of 46,451 nets whose wires differ from ``r21``, each with
a reason: 437 new nets, 253 whose pins the patch changed, 807 of downsized cells, 147 base nets
routed again at markers, 7 that kept their wires and gained only patch rectangles 0.0 to 1.5 um
from an added or resized cell (``_01461_``, ``_28191_``, ``_28534_``, ``net4615``, ``net4701``,
``net4732`` and the clock net ``clknet_5_19_0_gpu_clk``), and 5 that lost all their loads to the
patch. The clock tree's cells and connections are unchanged (sign-off's ``[frozen]`` check passes),
but ``clknet_5_19_0_gpu_clk``'s wire differs from the base's by such rectangles, as in ``r34``.

In ``s26`` sign-off passed every check on ``trp_eco`` but goals, whose only failing item was the
pending row itself::

  fail pending/nets_rerouted: nothing fails under the pending row trp_eco:goals:nets_rerouted: remove the row

``trp`` passed (SIGNOFF PASS, 27 checks, the figures of ``s24``), and every own check passed on
both revisions: on ``trp_eco`` scan shift through all eight chains, no unknown output after
reset, SLVT share 9.10%, insertion 302.2 ps and skew 69.7 ps at SS. Commit ``0029f74`` removes the
pending list, and sign-off run ``s27`` runs ``make signoff`` again at that commit.

Sign-off run ``s27`` is ``make signoff`` in the same clone at commit ``0029f74``, with no stage to
rebuild:

::

  SIGNOFF PASS trp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS trp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  Wire compare: 1656 of 46451 nets differ, 0 of them with no reason known

Its figures are those of ``s26`` for both revisions, and every own check passed on both. Beside
it, ``make views VIEWS_REVISION=trp_eco`` wrote the views of ``r35``, which pass
``check_views.py``, and ``make eco-clock-report`` found no leaf arrival that moves by more than
+8.7 ps (``balance_171_net7149``, from one sink to four), with ``warp0_valid`` and ``warp1_valid``
at 102.4 and 137.4 ps of setup slack, against 103.9 and 136.1 ps before. A ``signoff run
--release`` on ``trp`` started beside ``s27`` and the views was stopped by the kernel for lack of
memory after its macros check (a ``python3`` of 7.2 GB was killed), so two sign-off runs and the
views do not fit beside each other on this machine; the release runs of ``s28`` ran one at a time.

Release run ``s28``, in the same clone at commit ``0029f74``, one revision after the other::

  SIGNOFF PASS trp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS trp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
