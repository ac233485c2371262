Flow check passing
==================

Run ``r06``: ``scripts/ci_flow.sh`` after the change of ``r05`` to the flow constraints (``scan_en``
bounded as in shift), which is an input of synthesis, so every stage ran again on the RTL of ``r03``.
The floorplan check now also runs ``check_power_grid`` on VDD and VSS. The check passed in 609 s,
466 s of them in the flow to placement::

  ok:   utilization 48.9% (cells 7235 um2, macros 11539 um2)
  ok:   signals up to M7, supply pins on M9, every supply pin and grid shape connected
  ok:   8 chains of 1553 1553 1554 1553 1554 1553 1554 509 flops, one clock each, every scan flop on a chain
  SIGNOFF PARTIAL trp (not signed off): 5 passed; not run: ...
  ci_flow: 609 s in all
  ci_flow: PASS

Five worst setup paths at the slow corner, functional constraints, ideal clocks:

======  ===================================  ===========================================  ============================================
Slack   Start                                End                                          Logic
======  ===================================  ===========================================  ============================================
88.7    u_gpu_reset.u_stage2                 warp1_valid                                  three placement buffers across the die, AND2
98.7    warp0_ready (500 ps budget)          u_pipe0.u_warp_queue.u_ram.u_macro           NAND2, AOI221 (fanout 13), AND2, AOI21
99.1    warp0_ready (500 ps budget)          u_pipe0.u_warp_queue.write_pointer[6]        queue dequeue and write select
101.6   u_gpu_reset.u_stage2                 warp0_valid                                  as the first, to pipe 0's link
107.2   u_pipe0.u_xfer.expect_first          u_pipe0.u_tag_buffer.u_ram_b1_s2.u_macro     ready and write select (INV, AOI21, NAND2,
                                                                                          INV fanout 18, OR3, AO32, NOR2, AO21), two
                                                                                          placement buffers to the macro
======  ===================================  ===========================================  ============================================

Between registers the worst path is the bin table's tag compare into the close data select
(``u_pipe0.u_scanner.grp_tag[6]`` to ``u_pipe0.u_bin_table.close_data[180]``, 113.5 ps). No path
misses the placement target, so no RTL change is asked for at this stage. The reset gate of the
warp links is the floorplan's to watch: the synchronizer stays near ``gpu_rst_n`` in the south-west
and its output crosses the die to the east edge.

After the comments of the flow scripts were tidied, the same check ran again from synthesis and
passed in 584 s (441 s to placement) with the same figures.

The cells are 5.9% SLVT (2,381 of 40,477 in ``r03``). Hold, global routing and overflow were not run.
