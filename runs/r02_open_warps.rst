Open warps per pipe
===================

Run ``r02``: synthesis alone at ``OPEN_WARPS`` = 6, 8 and 10, on one RTL revision, with the flow's
settings (slang, WC corner, LVT then SLVT, no adder map, ``-noabc``, DFFHQx4 not used), for example::

  make -f flow/Makefile.flow synth FLOW_VARIANT=ow10 OPEN_WARPS=10

Cells are counted from ``synth_stat.txt``. Logic cells leave out buffers and tie cells. The totals
include the 14 macros.

============  ===========  ============  =====  =================
OPEN_WARPS    All cells    Logic cells   Flops  Area with macros
============  ===========  ============  =====  =================
6             35,096       32,301        9,533  16,600 um2
8             37,674       34,647        10,455 17,100 um2
10            40,079       36,956        11,385 17,500 um2
============  ===========  ============  =====  =================

Each step of two open warps adds about 1,250 cells. In ``r01`` the placed cell count was 1.4% above
the synthesized one (ABC's buffers removed, port and repair buffers added), so even 10 open warps
place about 41,000 cells. The value nearest 48,000 placed cells is therefore 10, the largest that the
specification accepts, and the flow uses it from ``r03`` on. The block stays about 7,000 cells below
the specification's estimate of 48,000. No logic is added to reach a size.
