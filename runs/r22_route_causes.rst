Causes of the open nets and the markers in the incremental route of r22
=======================================================================

This note reads the incremental route of ``r22`` (*ECO layout on the final base database*) again:
why the first round left 12 nets without wires, and where its markers sat. It rests on the stage's
log of the last ``r22`` run, the router's marker report written at the end of that run's first round
(330 markers), the stage's scripts at commits ``f362932`` and ``cebfcde``, the stage's listing of the
base database (the ``r21`` database that ``r22`` started from, byte for byte), and the logs of the
base's hold ECO route (``r21``) and of a development route of the same stage on the ``s07`` database.
No tool was run for it.

The twelve nets without wires
-----------------------------

The first round routed the nets that had a guide and no wire, and left 12 without wires::

  ECO patch: wires of 1511 nets destroyed
  ECO patch: 1 nets without wires have no guide after the global route
  ECO patch: route attempt 1 on the 3423 nets without wires
  [INFO DRT-0157] Number of guides:     68592
  [INFO DRT-0199]   Number of violations = 330.
  ECO patch: _16125_ had no guide after the global route, guides over its pins on M2 to M4 (eco_36403/D _36220_/Y)
  ECO patch: _29963_ had no guide after the global route, guides over its pins on M2 to M4 (_55158_/B _55157_/Y)
  ...
  ECO patch: route attempt 1 left 12 nets without wires, 12 marked to route again
  ECO patch: route attempt 2 on the 12 nets without wires
  [INFO DRT-0157] Number of guides:     36

==========================  ====  ==========================================================
Net                         Pins  What it connects
==========================  ====  ==========================================================
``_16125_``                 2     ``_36220_/Y`` to the new ``eco_36403/D``; its base load
                                  ``_36222_`` (OR5) was removed
``_16070_`` to ``_16074_``  2     ``_36165_`` to ``_36169_`` into inputs A to E of one OR5,
                                  ``_36170_``
``_29963_``, ``_29967_``    2     AND2 outputs into the B inputs of two NAND2, ``_55158_`` and
                                  ``_55163_``, which share their A net
``_15886_``                 5     NOR3 ``_35978_`` to four loads
``_16244_``                 6     INV ``_36353_`` to five loads
``_07975_``                 13    ``u_pipe0.u_scanner.grp_tag[0]/QN`` to 11 gates and
                                  ``grp_tag[9]/SI``
``_11182_``                 13    ``u_pipe0.u_warp_queue.read_pending/QN`` to 11 gates and
                                  ``warp_valid/SI``
==========================  ====  ==========================================================

What the lines and the scripts establish:

* Eleven of the twelve have exactly the pins they have in the base. No edit of the plan touched
  them, so they were not on the stage's list of nets to route again: the stage did not destroy their
  wires and did not mark them by disconnecting and connecting a pin before the route. As nets that
  touch no new cell they were among the 43,961 held (dont-touch) for the repairs, and the stage
  released every hold before the route. Only ``_16125_`` changed (one load removed, one new load), so
  by elimination it is the one destroyed net that the check before the route found without a guide.
* The base had wires on all of them: the same database's hold ECO route found no net without wires.
* No router line names any of them: no warning, no pin without an access point
  (``#stdCellPinNoAp = 0`` in both attempts), and no marker of the report.
* After the first attempt the stage marked all twelve by disconnecting and connecting a pin inside a
  new incremental global route. It gave none of them a guide: the second attempt read 36 guides,
  the 12 times 3 boxes that the stage drew by hand on M2 to M4.
* Marking the destroyed nets before the route changed nothing the router saw: the run without the
  marking and the run with it both routed 3,423 guided nets and left the same 12. The record sets
  the one destroyed net without a guide against the 12 open nets of the first round, but these are
  two different counts.
* All twelve lie where the patch sits: ten within 8 um of a marker of the final report, the other two
  about 15 um from one.

The cause, as far as the lines go. ``_16125_`` stayed open because the global route gave it no guide
and the router routes only guided nets; the global route prints no line in incremental mode, so why
it skipped a net whose pins changed is not in the log. The other eleven lost wires that the stage
never destroyed. A global route in a fresh session gives every net a guide (*Hold ECO with delay
buffers*, section Fix), and the stage clears the guides of every net that has wires, so a net that
had come into the route without wires would have kept its guide and been routed. These came out with
neither wire nor guide, so they most likely entered the route with wires and the router's write-back
left them without. The router is known to drop the wires of nets that it did not route when it
writes back, there in a second route in one session (*ECO layout with a full route*, section Hold
ECO). That is inference. The lines do not show why these eleven were dropped. Five are all the
inputs of one gate and two are the B inputs of two sibling NAND2, which points at those cells. In
the moved and resized report of a later run of the same plan with another placement (``r23``),
``_55158_`` and ``_55163_`` were sized up and ``_55163_`` moved, and loads of ``_16244_``,
``_15886_`` and ``_07975_`` were sized up or swapped to SLVT. But cells on other base nets that came
through with wires were sized too, so sizing alone does not pick out the twelve. That report is not
the ``r22`` one.

The markers
-----------

The first round's passes, from the stage's log::

  [INFO DRT-0199]   Number of violations = 6943.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0    782     38    634      6    695     43    149      3     54      0      1
  eolKeepOut           0   1029      0    419      0    643      0    147      0     21      0      0
  ...
  [INFO DRT-0199]   Number of violations = 330.
  Viol/Layer          M1     M2     M3     V3     M4
  CutSpcTbl            0      0      0      2      0
  EOL                  0      7      3      0      1
  Metal Spacing       30     33      6      0      0
  Short                0    176      8      0      1
  eolKeepOut           0     45      9      0      9

The marker report holds those 330. The report of the earlier run, with its 661 markers (475 on nets
routed here), was overwritten by this one, so the split below is of the 330. Sources are named in the
report. A net absent from the base listing is new.

==================================================  =======  ==========
Markers after the eighth pass                       Markers  M2 shorts
==================================================  =======  ==========
The base's own: same box and rule as the 54 of the  54       0
``r21`` hold ECO route (clock roots against
``VDD``/``VSS``, M1 and M2 spacing)
New net against a base net or cell                  116      82
Base net against a new register's own M2 shapes     39       36
Base nets only (new since the base)                 105      56
New nets only                                       16       2
Total                                               330      176
==================================================  =======  ==========

What they show:

* The router mended what it could move and stopped at what it could not. M2 shorts went 782, 264,
  254, 240, 203, 189, 176, 176, 176 over the nine passes, while the other kinds kept falling. 174 of
  the 176 M2 shorts have a base net on one side. The base's own 54 were still there after the
  eighth pass. In ``r21`` they stayed through every pass (81, 54, 54, 54), on clock nets that had no
  guide.
* The new registers brought M2 shapes under base wires. All 39 cell markers are on new registers
  (``starve_pick``, ``starve_count``), which are scan flops (they have an SI pin). The base's scan
  flop, the kit's ``SDFHx1``, has M2 pins D, SE and SI and an M2 obstruction. Base M2 wires that had
  run over free sites now short those shapes.
* Whole base nets were routed again for one new pin. Four of the base's scan enable nets
  (``net6916`` with 69 pins, ``net6905`` 48, ``net6783`` 29, ``net8898`` 21) are in 50 markers (33
  M2 shorts, 15 M2 end-of-line keep-outs). Only 3 of these are against new nets. 39 are against
  other base nets, 13 of them the bin table's gated clocks (``slot_clk``). Two base wires can only
  come to touch if one of them was routed again. Presumably a new register's SE joined these nets
  and the stage destroyed their whole wire.
* The markers sit in the patch's crowded windows: 276 new markers in 18 of the die's 396 windows of
  10 um, 217 of them in five, the most at (150, 110) and (150, 120) um. For the same placement,
  *ECO layout with a full route* (section Full route instead of an incremental one) measured 83.3%
  and 71.9% cell area, with 4,014 and 3,357 pins, in the windows at (150, 110) and (160, 110) um,
  against 58% and 1,600 pins in a typical one. Its full route of that placement, with every net
  guided, was still at 151 to 759 markers from the 10th to the 18th pass.
* Pin access was not a cause: no pin lacked an access point and no DRT-1231 stopped the route.
* With a guide on every net, the same stage routed nearly the same patch (920 cells removed
  against 921) on the ``s07`` database to no marker. It left one new net without wires::

    [INFO DRT-0157] Number of guides:     511073
    [INFO DRT-0199]   Number of violations = 6192.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [WARNING ODB-0232] Net eco__28940_ is not routed.

==========================  =====  =====  =====  ===  ===  ===  ===  ===  ===
Pass                        0      1      2      3    4    5    6    7    8
==========================  =====  =====  =====  ===  ===  ===  ===  ===  ===
``r22``, markers            6,943  1,428  1,098  662  493  434  370  338  330
``r22``, M2 shorts          782    264    254    240  203  189  176  176  176
``s07`` route, markers      6,192  1,268  919    102  27   0
``s07`` route, M2 shorts    834    221    204    20   4    0
==========================  =====  =====  =====  ===  ===  ===  ===  ===  ===

The earlier run's second attempt routed the 12 open nets on hand-drawn boxes while every other
routed net had lost its guide. It ended at 661 markers against 330 before it (*ECO layout on the
final base database*, section Result). The added markers came from a route in which only those 12
nets could move. That is inference, because that report is gone.

For a smaller patch
-------------------

These points are inference from the above. A patch of about 400 gates that destroys only the
changed nets' wires will meet the same kinds of marker, fewer of them: routed nets against base
wires without guides, new flops' M2 shapes under base wires, and whole base nets routed again for
one new pin. The count does not fall with the gate count if the patch still lands in one or two
crowded windows. In ``r22``, four fifths of the new markers lay in five windows of 10 um. Such a
route needs:

* the new cells spread so that no window stands far above the base's density;
* guides kept on the base nets in a small window around the patch, and on those whose M2 wires
  cross a new cell. On ``s07`` the router cleared every marker when it could move every net, and
  with guides on the whole block it routes the whole block again (*Hold ECO with delay buffers*,
  section Fix);
* new loads of large base nets (scan enable, clock leaves) on a new buffer, so that a short new net
  is routed and the base net keeps its wire;
* after each attempt, a list of nets without wires, base nets included, given guides by hand. In the
  same session a disconnect and connect got none of the twelve a guide.

Not established
---------------

* How the eleven base nets lost their wires: in the router's write-back, or earlier in the session
  through a command that the lines do not report. No global route line and no per-net router line
  exists at these settings. The sessions were not written to a database before and after the
  route.
* Why the global route gave ``_16125_`` no guide. The place of its new load ``eco_36403`` is not in
  the logs.
* Which base nets in the 330 markers had guides. The stage did not write its list of routed nets,
  and the plan, the moved and resized report and the marker report of ``r22`` were overwritten by
  later runs. The 475 and 186 of the earlier run cannot be split again.
* The 3,423 guided nets are three more than the nets known to lack wires at the route (1,511
  destroyed, 1,864 created and 46 buffer nets, less ``_16125_``: 3,420). The log does not say which
  three.
