Floorplan check on a rotated macro
==================================

Run ``r04``: ``scripts/check_floorplan.tcl`` on a copy of the placed database of ``r03`` in which one
tag macro of pipe 1 (``u_pipe1.u_tag_buffer.u_ram_b1_s2.u_macro``) was turned to R90 by an odb
command. The check exited with status 1::

  FAIL: u_pipe1.u_tag_buffer.u_ram_b1_s2.u_macro is rotated (R90)
  FAIL: pipe 1 slice 2 pair is R180/R90, expected R180/MX (pins facing)
  FAIL: pipe 1 slice 2 pin channel is -31.20 um, planned about 10
  FAIL: u_pipe1.u_tag_buffer.u_ram_b1_s2.u_macro is not on the south core edge
  FAIL: tag macro 0,1,2 of pipe 1 is not the mirror image of pipe 0's
  check_floorplan: 5 failures

The utilization, keep-out, pin, layer, supply and chain checks passed on that copy, as they should.
The same script passed every check on the unchanged database. Earlier versions of the check also
failed, rightly, on placement buffers whose supply pins were not connected (6,400 pins), which led
to ``global_connect`` after detailed placement.
