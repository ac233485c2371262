ECO layout with recovered drivers sized up for slew, stopped
============================================================

Run ``r29`` repeats ``r28``'s patch stage with one change after the area recovery. A resized cell
whose output reaches a pin with more than 260 ps of slew at the global route takes its next larger
size of the same family and threshold, pass by pass, never past its old master. The first attempt
ended the stage on a ``repair_design`` that followed the loop, with RSZ-3006 on a scan enable net
whose loads were held flops, and that ``repair_design`` was taken out. The second attempt::

  ECO patch: area recovery, pass 1, 387 cells one size up for slew
  ECO patch: area recovery, pass 5, 3 cells one size up for slew
  ECO patch: area recovery, cell area 7852.18 um2 to 7817.55 um2, 387 cells sized up again for slew
  ECO patch: 3 existing instances moved (at most 400), 1856 resized

The written global route database counts 52.4986% (cells, taps and macros over the core). The stage's
own report of slew violators still listed 390 pins, led by the SE pins of pipe 0's slot clock gates at
382 ps. A fresh session on the written database reads the same 382 ps at
``u_pipe0.u_bin_table.g_entry[3].g_slot[0].u_slot_gate.u_icg_clone1/SE``, whose driver
``place6686`` had gone from BUFx5 to BUFx3, so inside the stage the loop had read less than 260 ps
there. The detailed route was stopped in its first pass, because this layout would fail the
electrical check as ``s16`` did.

The next run estimates the parasitics again before each pass of the loop, also sizes up a
resized cell that drives a cell passing a slow slew on, and uses 300 ps. The global route reads
these slews about 6% above sign-off (677 against 639 ps in ``r28`` and ``s16``).
