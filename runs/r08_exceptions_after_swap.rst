Exceptions lost at the scan swap
================================

Run ``r08``: ``make -f flow/Makefile.flow place`` after the fix below, from the floorplan of
``r07``.

A trial of the clock tree on the ``r07`` placement read ``-3,676 ps`` of setup slack and no hold
check at all inside the flow, while the same database read ``-41 ps`` and ``-255 ps`` in a fresh
session with the committed constraints. The constraints that each stage writes had lost the
endpoints of the new crossing bounds::

  set_max_delay -ignore_clock_latency\
      -from [get_clocks {gpu_clk}] 1000.0000
  set_false_path -hold\
      -from [get_clocks {gpu_clk}]

``1_synth.sdc`` still had the ``-to`` pins. ``flow/scan_swap.tcl`` destroys each flop and creates
its scan twin, which deletes the pins that the exceptions named, and the timer keeps each exception
with its ``-from`` clock alone. Every path from a clock was then bounded to 1 ns without latency, and
no path from a clock had a hold check, in every stage from the floorplan on. The clock-to-clock form
of ``r06`` named no pins, so it did not show there.

Fix: after the swap, ``flow/scan_swap.tcl`` removes the exceptions that start at a clock
(``unset_path_exceptions -from`` and ``-hold -from``) and reads the flow constraints again.

=================================================  ==================  ===========
Placed database, constraints of the stage, SS      as written in r07   after fix
=================================================  ==================  ===========
Setup WNS (ideal clocks)                           -3,544 ps           +62.3 ps
Hold WNS                                           none timed          -15.1 ps
=================================================  ==================  ===========

The CI report and the early sign-off run read the committed constraints, not the stage copies, so
neither could see this. After the fix, ``3_place.sdc`` names the endpoints again. The placement of
``r08`` itself was not reported by the CI script.
