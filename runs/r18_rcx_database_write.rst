Database written after OpenRCX
==============================

Run ``r18``: a probe of the filled database of ``r17`` (``5_3_fillcell.odb``). Each probe session
read it in OpenROAD on four threads, ran some of the hold ECO's steps, and wrote a database of its
own under ``build/rcx``. No stage of the flow was changed. The probe finds the cause of the missing
GDS shapes of ``s04`` and ``s06``.

Tool lines
----------

The session that repeats the ECO's setup (``flow/eco_hold.tcl`` up to the second ``read_spef``)
extracted as ``r16`` did and timed the same::

  [INFO RCX-0436] RC segment generation trp (max_merge_res 50.0) ...
  [INFO RCX-0040] Final 430910 rc segments
  [INFO RCX-0045] Extract 44929 nets, 475687 rsegs, 475687 caps, 622884 ccs
  setup 8.863243507905786 hold -0.04478362143476377

The flow's GDS step (``do-gds``, KLayout's DEF reader) on the database of that session gave 13
warnings of this kind, and none on the flow's own layout::

  Warning: Joining path (or parts of it) because of short-edged begin or end segments
    (layer M2 (20/0), first point 681444,218340) (line=446448, cell=, file=6_final.def)

Sign-off LVS on that GDS
(``signoff run signoff/trp.toml --only lvs -D results=... --out build/signoff/rcx``) lists the nine
points of ``s06``::

  FAIL  lvs          6 of 7 items passed, 72 s
        fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at
        170.436 54.585 um, on M2 at 70.674 74.403 um, on M2 at 122.556 110.115 um, on M2 at
        118.554 118.683 um, on M2 at 214.314 119.457 um and 4 more

Cause
-----

``extract_parasitics`` orders the wire of every net before it builds the RC network. The ordering
decodes each ``dbWire``, builds it again as a tree from the driver, and marks the net as ordered
(``isWireOrdered`` is set on all 44,855 routed nets afterwards and on none before). The new wires
stay in the block, so a ``write_db`` later in the same session stores them. Two things change
on the way.

Every patch rectangle is dropped. The detailed router writes its minimum-area and via-enclosure
patches as ``RECT`` entries of the wire (``NEW M2 ( 111681 79461 ) RECT ( -23 -9 0 9 )`` in DEF).
The block has 75,127 of them (51,404 on M2, 18,903 on M3, 4,000 on M4, 777 on M5, 42 on M6 and one
on M7), and none after the ordering. The segments and vias are kept. The segment shapes merged layer
by layer and the 492,393 vias are the same as before, although the segments are cut at other points
(418,323 in place of 396,981).

Short stubs become the end of a longer path. A 3 nm M2 stub that the router wrote as a path of its
own, ``NEW M2 ( 170430 54585 ) ( 170433 * 0 )``, follows the segment before it after the ordering,
as ``( 170361 54585 ) ( 170430 * ) ( 170433 * 0 )``. OpenDB still gives each segment its own line-end
extension, so the database holds metal up to x = 170.439 um. KLayout joins the short end segment to
the path and ends the joined path with the stub's zero extension at 170.433 um. The 6 nm between
them is the shape that sign-off reports at 170.436 um. Thirteen paths are joined, and nine of them
lose metal.

The repair stage of ``r14`` also ran ``extract_parasitics`` after its detailed route and then wrote
the filled database, so ``s04`` fits the same cause. The flow's final report writes ``6_final.odb``
and ``6_final.def`` before its own extraction and is not affected.

Evidence
--------

Every session read ``5_3_fillcell.odb``, ran the steps below and wrote a database.
``scripts/wire_compare.py`` compared that database with the input net by net (segment and via
shapes from ``dbWirePathItr``, patch entries from ``dbWireDecoder``), and ``write_def`` gave the
NETS section of each. The compare script exits 1 on the extracted database and 0 on the others.

===========================================================  ============  =======  ============  ============
Steps before ``write_db``                                    Wire entries  Patches  Nets changed  NETS section
===========================================================  ============  =======  ============  ============
``read_db`` only                                             4,987,832     75,127   0             as the input
``load_design`` (Liberty, SDC, layer RC), propagated clocks  4,987,832     75,127   0             as the input
The same, then ``estimate_parasitics -placement``            4,987,832     75,127   0             not written
ECO setup (load, extraction, SPEF written and read back)     2,293,610     0        27,836        rewritten
``read_db``, ``extract_parasitics`` only                     2,293,610     0        27,836        as ECO setup
``read_db``, ``odb.orderWires`` only, no extraction          2,293,610     0        27,836        as ECO setup
``read_db``, nets marked ordered, ``extract_parasitics``     4,987,832     75,127   0             as the input
===========================================================  ============  =======  ============  ============

The ordering alone gives the whole change, and the extraction gives none beyond it. Marking the
nets as ordered skips the ordering and keeps the wires, but the extraction then builds a different
network (889,374 RC segments and 934,229 rsegs in place of 430,910 and 475,687), so it is no fix.

KLayout read the DEF of the plain copy and of the ECO setup with the flow's ``klayout.lyt``, and
the layers were compared. Nothing was added on any layer. All lost M2 pieces but nine lie inside
the input's patch rectangles, and those nine are the stub ends that sign-off lists.

=====  ============  ============
Layer  Pieces lost   Area lost
=====  ============  ============
M2     38,294        6.187 um2
M3     6,824         0.897 um2
M4     2,049         1.260 um2
M5     615           0.312 um2
M6     29            0.012 um2
=====  ============  ============

Fix
---

A session that has run ``extract_parasitics`` must not write its database with the wires as they
stand. Two recipes keep them.

The flow since ``r17`` uses two sessions. ``flow/eco_hold.tcl`` writes only its list of swaps,
and ``flow/eco_apply.tcl`` applies it to the filled database in a session that never extracts. The
compare script finds 0 of 44,855 nets changed between that stage's ``5_route.odb`` and
``5_3_fillcell.odb``, with all 75,127 patches in place.

An ECO that must write from the session that times it can copy the wires before the extraction
and put them back before ``write_db``::

  # Copy the routed wires
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend saved $net $copy
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Put the routed wires back
  foreach {net copy} $saved {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  write_db ...

The ECO setup with this copy, the two swaps of ``r17`` and the restore wrote the same SPEF as
before (apart from the date line) and the same slack. Its DEF is byte for byte the DEF of the
two-session ``5_route.odb``, and sign-off LVS on its GDS passed.

=====================================  =======================  ==================
Figure                                 Written after OpenRCX    Wires put back
=====================================  =======================  ==================
Wire entries (input 4,987,832)         2,293,610                4,987,832
Patch rectangles (input 75,127)        0                        75,127
Nets changed against the input         27,836                   0
Nets marked ordered                    44,855                   0
KLayout path joins in the GDS step     13                       0
GDS metal lost against the input       47,811 pieces, 8.67 um2  none
LVS ``gds/wires``                      9 missing                pass, 7 of 7 items
Setup at SS / hold at FF before swaps  +8.86 / -0.04 ps         +8.86 / -0.04 ps
Database file (input 102.4 MB)         130.2 MB                 123.3 MB
=====================================  =======================  ==================

Not checked
-----------

DRC and routing sign-off were not run on either database, so the markers of ``s04`` and ``s06`` are
tied to the lost patches by their kind (minimum area, via enclosure, corner spacing) and not by
their counts. The two probe GDS files were built from ``write_def`` of the session's database,
without the flow's fill and final report. The restored database is 20.9 MB larger than the input and
keeps one extraction corner in the block, and its wires carry new ids. The growth was not traced,
and a restored database read and written again keeps its size. The compare script names a patch by
its layer and the point it hangs from, because the Python binding of this OpenROAD does not return
the offsets of a ``RECT``, so a patch whose offsets change at the same point would pass it. The
KLayout layer comparison covers those offsets for the ECO setup and for the restored session. The
OpenROAD sources are not on the machine, so the ordering step inside ``extract_parasitics`` is
inferred from its result (the same NETS section as ``orderWires`` alone, and every net marked
ordered), not read in the code.
