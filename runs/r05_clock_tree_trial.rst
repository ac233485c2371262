First clock tree
================

Run ``r05``: ``make -f flow/Makefile.flow cts`` on the placed database of ``r03``, with the stock tree
settings, ``SKIP_CTS_REPAIR_TIMING`` = 1 and ``flow/cts_repair.tcl`` (constraints read again with the
tree built, then setup and hold repair at both corners). The clock tree is the next stage's work, and
this run only shows where it starts. It took 516 s.

The repair left both setup and hold unmet::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 10430 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5520 hold buffers.

Setup. In the flow's constraints, where ``scan_en`` is free, the worst endpoints were the SE pins of
the ring node's flops (-340 ps before repair, -110 ps after). ``scan_en`` carries a gpu_clk input
delay, so its paths into ring_clk flops fell under the 1 ns crossing bound. The flow constraints now
bound ``scan_en`` as the shift mode does (``set_max_delay 6000 -from [get_ports scan_en]``), which
the sign-off modes never see because they hold ``scan_en`` by case analysis.

Hold. Almost every scan input missed hold at the fast corner, because each chain runs straight from
QN to SI between neighbours that hang on different clock gates. The 5,520 hold buffers raised the
utilization from 48.9% to 53.0%, above the 52% limit before routing. The stitch order must follow the
clock-gate leaves, and the chain links must carry some delay, before the tree is closed.

=============================  =============  ==============
Figure at SS, functional mode  r03 (placed)   r05 (tree)
=============================  =============  ==============
Setup WNS / TNS                +87.8 / 0 ps   -86.7 / -3,918 ps
Cells (no taps)                40,477         54,901
Utilization                    48.9%          53.0%
=============================  =============  ==============

Worst path after the tree: ``warp1_ready`` to the enable of ``u_pipe1.u_warp_queue.u_second_gate``
(-86.7 ps), then the bin table's tag compare into ``age_order`` and ``close_data`` (-67.9 to -72.6 ps).
Insertion delay, skew and the macro clock pins were not measured or treated in this run.
