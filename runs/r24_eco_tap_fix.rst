ECO layout with the tap fix
===========================

Run ``r24``: ``make eco-patch eco-route eco-final`` at commit 1821a52, on the routed database of
``r21``. It differs from ``r23`` in one plan connection: ``eco_56923`` pin B reads ``_00313_``
(``close_valid``'s QN) instead of the scan-path buffer copy ``net6971`` that the scan stitching moves
behind ``starve_pick[9]`` (``runs/s11_eco_signoff.rst``). The check of the plan as applied (commit
3422a3f) came after this run, so its stage did not run it. Run separately on the same inputs, that
check passes on this plan.

The stages ran under make, from the patch stage to the finished layout, with no step outside it::

  ECO patch: global route, setup 14.80 ps at slow, hold -18.64 ps at fast
  ECO patch: hold pass 1, 15 delay buffers, patch pins setup 20.10 ps, hold -5.46 ps
  ECO patch: hold pass 3, 1 delay buffers, patch pins setup 20.10 ps, hold 10.61 ps
  ECO patch: 3 existing instances moved (at most 400), 16 resized

The detailed route went from 16,116 markers to 0 in seven passes (1,839, 1,251, 37, 7, 7, 0), in
2,221 s at 8 threads with a peak of 23.5 GB. The hold ECO then read the routed block and swapped one
clock gate copy. As the recipe now says, it applied no delay buffer::

  Hold ECO: routed, setup 24.41 ps at slow, hold 1.59 ps at fast
  Hold ECO: u_pipe1.u_warp_queue.u_second_gate.u_icg_clone4 to LVT, u_pipe1.u_warp_queue.second_data[123]$_DFF_P_/SI holds by 6.89 ps
  Hold ECO: after 1 swaps, setup 24.41 ps at slow, hold 3.75 ps at fast

The two delay buffers that it planned, before the scan inputs of ``second_data[112]`` and
``second_data[125]`` in pipe 1's warp queue, would have taken hold at FF to about 5.4 ps.

=====================================  ===================  ===================
Figure                                 r23                  r24
=====================================  ===================  ===================
Patch delay buffers for hold           11                   17
Existing instances moved / resized     2 / 15               3 / 16
Setup at SS, global route              +14.6 ps             +14.8 ps
Router markers by pass                 16,478 to 0 in 7     16,116 to 0 in 7
Setup at SS, routed                    +18.7 ps             +24.4 ps
Hold at FF, routed, after the swaps    +2.1 ps (3 swaps)    +3.75 ps (1 swap)
=====================================  ===================  ===================
