TRP design review
=================

The plan was reviewed against the requirements by working concrete cases
through it. The plan review gave findings R1 to R11, and the second review
gave cases C1 to C6. Each row gives the failing case, its severity, the fix in
TRP specification and TRP interface, and the testbench runs, models or checks
that cover it. A testbench run is named by its plusargs (``test=workload``),
and ``test=random`` stands for its runs with seeds 1 and 2.

The status is passed where the covering testbench runs passed in the sign-off
bench check (``signoff run signoff/trp.toml --only design,bench``, all twelve
runs, ``OPEN_WARPS`` = 10). Rows covered by layout checks give the result of the sign-off run s07. The Murphi models ``model/transfer.m``
and ``model/pipeline.m`` are listed where they cover a row, and they do not
set its status.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 29 16 8

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
     - Status
   * - R1
     - The scanner could start a buffer only after its last write, and the HSU waits for ``pass_ack`` after the last read. Each layer that ends a pass therefore cost about 263 + N extra cycles, about 528 a layer with 8 open warps.
     - High
     - Write-through from the input register while the scanner keeps pace, reads from the buffer once it falls behind. The acknowledge bound counts from the cycle in which the last quad enters S1.
     - ``test=workload`` (``pass_ack_cycles`` 11), ``test=pass_ends``, ``model/transfer.m``
     - passed
   * - R2
     - At a buffer handover ``ready`` was low in the cycle of the scanner's last read, so single-tag tiles alternated between 256 and 257 cycles, 256.5 on average against the limit of 256.
     - High
     - ``ready`` is computed one cycle ahead and is high in the cycle in which a buffer frees.
     - ``test=workload`` (``tile_cycles`` 256), ``test=tile_end_open``
     - passed
   * - R3
     - After a tile end with every entry open, the stale entries drain one per cycle. A new warp that completed its eighth quad found the close port busy and stalled the stream, one cycle at ``OPEN_WARPS`` = 8 and three at 10, so the tile took 257 cycles.
     - High
     - A warp that fills while other entries are leaving becomes leaving itself, matches nothing and waits in its entry. The group stream does not stall.
     - ``test=tile_end_open``, ``model/pipeline.m``
     - passed
   * - R4
     - A ring read must leave the node one cycle after it arrives, but the request, the ``gpu_clk`` sample and the acknowledge take two to three ring cycles. A direct read returned an old or unsynchronized value.
     - High
     - A continuous four-phase loop refreshes a ring-side copy and a read returns the copy. Its maximum age and the stale flag are specified.
     - ``test=ring`` (copy age during traffic), ``test=gpu_reset``, sign-off crossings check (passed on the placed database)
     - passed
   * - R5
     - Beats offered during a ``gpu_clk`` reset alone were lost, the HSU went on at beat 103, and TRP took that beat as quad 0. Every later transfer was misframed and ``pass_ack`` could be lost.
     - High
     - ``first`` marks beat 0 and the pipe discards beats after a reset until a first beat. ``gpu_rst_n`` also resets the HSU's transfer state and the shader link state.
     - ``test=gpu_reset`` (reset at beat 103), ``test=random`` (stray beats)
     - passed
   * - R6
     - The ring has no back-pressure, so a node in reset dropped the frames for the other engines during its reset and for two cycles after it.
     - Medium
     - The forwarding register, valid included, has no reset. A frame for this node passes on not done while it is in reset.
     - ``test=ring_reset``, ``test=both_resets``
     - passed
   * - R7
     - The reset reached the flops through two synchronizer stages, so a handshake output stayed live up to three cycles after its pin fell. From a random start ``warp0_valid`` offered random data in reset.
     - Medium
     - The ``gpu_rst_n`` synchronizer asserts asynchronously (two DFFASRHQNx1, off the scan chains) and gates ``xfer{p}_ready``, ``xfer{p}_pass_ack`` and ``warp{p}_valid`` at once.
     - ``test=gpu_reset``, ``test=both_resets`` (random start state)
     - passed
   * - R8
     - When every group evicts after a link stall, each cycle needs a write and a read of the one-port queue macro, so the group rate fell to one per two cycles until closes slowed.
     - Medium
     - Replaced by the rules of C5. The limit after a stall is stated in TRP interface, Warp queue after a link stall.
     - ``test=evict_backlog``
     - passed
   * - R9
     - A slot clock gate sits about 84 ps ahead of its flops, so counting gate pins as sinks broke the 80 ps skew window, and a hand trunk leaves gated branches unbalanced.
     - Medium
     - Skew is measured over flop and macro clock pins only. The tool builds the tree from the pin with M5 clock RC, every clock gate drives at most 24 flops with no tree below it (run r12), and a macro clock advance stays inside the window.
     - own skew and insertion delay script on the clock tree
     - passed in run s07 (skew 67.1 ps, insertion 303.6 ps at SS)
   * - R10
     - Utilization was sized at placement but is judged on the routed layout. With 8 to 24% growth the 203 x 162 um core would end at 53 to 56%.
     - Medium
     - The core is sized from the placed cell area with 16% growth to routing (TRP specification, Sizes). Run r01 failed the placement check at 53.3%, and the core was derived again from its measured area.
     - sign-off goal on ``utilisation_pct`` on the routed layout, CI floorplan check at placement
     - passed (50.0% in run s07)
   * - R11
     - The transfer port was counted as 205 bits. Valid, tags, tile and pass end make 206, and ``first`` makes 207, so the west edge carries 418 pins.
     - Low
     - Port table corrected.
     - CI floorplan check (pin sides), which passed in runs r03 and r06
     - passed
   * - C1
     - On a ring of several engines, node 0 executes a read at hop count 0 and forwards it still at 0, so node 1 executes it again and replaces the data. A write lands in every later node. A node in reset passes such a frame not done, and the next node executes it with a good status. A bench with one node passes.
     - High
     - Every forwarded frame has its hop count decremented, also in reset, with 0 wrapping to 15. A frame is executed only at hop count 0 with done clear. Rings of up to 16 nodes. Outcome: fixed in the design, and ``test=ring`` shows it (hop counts 1 to 15 pass through, a done frame at hop count 0 is not executed).
     - ``test=ring``, ``test=ring_reset``
     - passed
   * - C2
     - ``gpu_rst_n`` alone falls while the ring side waits for the acknowledge. After the reset the ``gpu_clk`` side waits to see the request low, and the ring side holds it high waiting for the acknowledge. The copy is never refreshed again and, no longer marked stale, old counters read as valid.
     - High
     - The ring side sees the ``gpu_clk`` reset through a synchronizer, drops its request and marks the copy stale until the first refresh after the reset. ``gpu_rst_n`` must stay low for at least 40 ns. Outcome: fixed in the design, and ``test=gpu_reset`` shows it (copy fresh again after every 40 ns reset, swept in 1 ns steps over two turns of the loop).
     - ``test=gpu_reset``, ``test=both_resets``, sign-off crossings check (passed on the placed database)
     - passed
   * - C3
     - A pass-end layer with one eight-tag quad keeps the splitter busy for eight cycles, the FIFO fills and write-through is lost. The buffer is written in every cycle up to beat 255, so the scanner idles about 240 cycles and then needs 240 more. ``pass_ack`` comes near cycle 500 instead of about 270, so successive pass-end layers run at about 0.53 groups per cycle.
     - High
     - Catch-up. While the scanner lags in the buffer being filled and has FIFO credit, ``ready`` is lowered and the macros serve reads until the scanner reaches the writer. Outcome: fixed in the design, and ``test=catch_up`` shows it (263 cycles at the port for 263 groups, ``pass_ack`` 13 cycles after the last beat). After a stall that fills both buffers one transfer can take 512 cycles at the port, which TRP interface states as a limit.
     - ``test=catch_up``, ``test=tile_end_open``, ``model/transfer.m``
     - passed
   * - C4
     - ``ring_rst_n`` falls just before a ``ring_clk`` edge while a hop-0 read is at the node. The asynchronous reset changes the execute choice inside the setup window of the unreset forwarding register, so its done and data bits can capture a mix of the executed and the passed frame. Zero-delay simulation and timing analysis both miss it.
     - Medium
     - ``ring_rst_n`` passes a plain two-flop synchronizer, so its assertion and release are both synchronous. That one signal resets the ring-side control and chooses between executing and passing on. Outcome: fixed in the design. ``test=ring_reset`` shows every frame near a reset edge executed whole or passed on whole, but zero-delay simulation cannot show the original hazard, so the crossings check judges the synchronizer.
     - ``test=ring_reset``, ``test=both_resets``, sign-off crossings check (passed on the placed database)
     - passed
   * - C5
     - A link stall leaves 20 warps in the macro, then every group evicts with a ready link. Alternating enqueue and dequeue hold the backlog at 20 for good, and the group stream and the link both run at half rate. A pass-end drain of eight warps takes about 16 cycles and breaks the 7 + N bound.
     - High
     - Outside the pass window the dequeue has the port whenever a read is expected, and 16 rows are kept in reserve. In the window the enqueue has priority. A close that meets an empty macro with its last read in flight waits one cycle and then bypasses. Outcome: fixed in the design, and ``test=evict_backlog`` shows it (48 warps in 48 cycles, then a warp in every cycle, last pass end within the bound).
     - ``test=evict_backlog``, ``test=pass_ends``
     - passed
   * - C6
     - With ``OPEN_WARPS`` = 8, a full queue and a stalled link, a tile end leaves four stale and four free entries. The next tile sends X, eight groups of F, then A and B. When the link resumes, C, D, E and G take the stale entries and H evicts X. Without the stall F would have closed at once, H would have found a free entry and X would have stayed open, so the stream depends on the stall.
     - Medium
     - A miss takes the oldest leaving entry before it evicts a live warp, a full warp becomes the youngest entry, and a tile end moves the live entries behind the leaving ones. The stream is then free of stalls (TRP interface, Warp stream) without stalling the group stream. Outcome: fixed in the design, and ``test=stale_full`` shows it (the warp stream equals the model's).
     - ``test=stale_full``, ``model/pipeline.m``
     - passed

ECO revision
------------

The plan of the ECO revision was reviewed against the requirements and the
specification by working concrete cases through it, and the review gave
findings E1 to E9. The fixes are in the sections ECO revision of TRP
specification and TRP interface. A testbench run of the ECO revision runs on
the ECO tree with the plusargs given (``make function-eco``). The bench runs,
coverage, mutants and the Murphi model of the ECO copy have been run and
passed on the ECO tree. In release 1.1 the ECO stage joins the starvation
logic to the routed base database as a module of its own (runs r32 to r35). A
row that rests on the layout gives the check that measures it, and release 1.1's
figures are in TRP release notes and in the run records ECO layout as a
contained change, ECO area within the utilization band and ECO with electrical
margins and fewer swaps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 29 16 8

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
     - Status
   * - E1
     - The chosen entry was removed from the live set in the cycle in which it was chosen. The choice needs the queue-empty compare, an OR over ten entries and the pair terms, so the match would arrive three to four gate levels later (about 105 to 220 ps at SS), and hit, allocation, the slot gate enables, the fill mask, the age order and the close word with it. Run s07 leaves 49, 76 and 113 ps on those paths, so all three would fail.
     - High
     - The choice is made one cycle ahead from registers and held in a one-hot ``starve_pick`` register. The close is made when ``starve_pick`` is set, ``close_valid`` is low and no entry is leaving, which drops any choice that the cycle before made stale. The rule at the ports, the quiet-pipe table, the replay and the flop count (14 a pipe) are restated.
     - ``test=pass_ends +starve=rule``, ``test=tile_end_open +starve=tile_end``, Murphi model of the ECO copy, ``trp_eco`` sign-off run (setup at SS)
     - bench and model pass, and setup at SS of the release 1.1 layout is in TRP release notes
   * - E2
     - The count rules disagreed after a link stall. With a warp offered and not taken in cycle c and taken in c + 1, one rule gave the first empty cycle as c + 2 (close in c + 18, warp offered in c + 20) and the other as c + 3.
     - Medium
     - A cycle in which a warp is offered and not taken makes only the next cycle not empty.
     - ``test=evict_backlog +starve=queue``
     - pass
   * - E3
     - The pipeline model at 3 entries of 2 slots could never make a starvation close, because a live entry there never holds two quads.
     - Medium
     - The model of the ECO copy lowers the threshold to one quad and keeps its size, because 3 slots would also need tiles of 3 quads. What it leaves out is stated (the two-quad threshold, the count, the warp queue, reset and the counters), and it must finish within the model script's 300 s.
     - Murphi model of the ECO copy (``model/run.sh`` on the ECO tree): 3,191,260 states in 180 s
     - pass
   * - E4
     - The replay took every warp that could be a starvation close or an eviction of the same oldest warp as a starvation close, so the evictions counter could not be checked. When the first close of a pass end was such a warp, the replay's N could be one less than the design's, and an exact check of ``pass_ack`` at N + 4 failed although the bound of 7 + N held.
     - Medium
     - Such a warp is a starvation close when ``warp{p}_valid`` was low in each of the 18 cycles before it is offered, and otherwise a counted eviction. With the choice made one cycle ahead there is one exception, a warp that gained its second quad from the group just before, with both groups taken in consecutive cycles, which leaves the counter uncertain by one where the group cycles are unknown. For an uncertain first close of a pass end only the bound of 7 + N is checked unless the group cycles are known.
     - ``test=stale_full +starve=entries``, ``test=pass_ends +starve=rule``, the ``random`` runs
     - pass
   * - E5
     - Pipe 1's new flops went onto ``balance_348_net7341``, which clocks ``warp_valid`` and ``second_valid``. ``warp{p}_valid`` is 40 ps short at 350 ps insertion and meets its budget only with the output stage clocked within 312 ps, and the added pins and wire about double that leaf's load. Pipe 0's leaf is a balance chain sized for one load. No timing figure was given.
     - Medium
     - No leaf that clocks a port-facing flop is used. Each pipe uses the leaf of ``close_valid``, and pipe 0's leaf buffer is resized in place if its arrival moves by more than 10 ps. The ECO script reports the leaf arrivals, insertion delay, skew and ``warp{p}_valid`` setup slack before and after the edit.
     - ``make eco-clock-report`` (``warp{p}_valid`` slack, leaf arrival, skew), ``trp_eco`` sign-off run
     - met in part (r35 of s26, ``make eco-clock-report``): no leaf of a port-facing flop is used, and each new flop takes a leaf near its place (15 leaves, at most three new and nine flops a leaf) instead of the leaf of ``close_valid``. No leaf arrival moves by 10 ps or more (at most +8.7 ps, ``balance_171_net7149``, which goes from one sink to four), so no leaf buffer needs resizing. Insertion 301.4 to 302.2 ps, skew 69.2 to 69.7 ps, ``warp0_valid`` setup slack 103.9 to 102.4 ps and ``warp1_valid`` 136.1 to 137.4 ps
   * - E6
     - The cell table was short by about 10 cells a pipe. The terms of the chosen entry alone take 10 AND cells.
     - Low
     - The table is restated for the registered choice: about 115 cells and 14 flops a pipe, about 230 cells and 28 flops over both pipes, against the requirements' estimate of about 100 gates and 10 flops.
     - patch stage's report (``5_4_patch_report.txt``: gates, flops and area by pipe), ``trp_eco`` sign-off run
     - met for the table: the patch of runs r33 to r35 holds 370 gates and 28 flops (39.3 um² before repair), against 399 gates (48.2 um²) in r32, 1,307 gates in r31 and 2,004 in r22 to r26. The goal leaves about 24 um², so the patch stage downsizes base cells with ample slack to stay under 52.5% (302 in runs r34 and r35). Release 1.1's figures are in TRP release notes
   * - E7
     - The count flops were left ungated because they were said to change in every cycle, but they hold at 0 while the queue is busy and at their top value once saturated.
     - Low
     - The reason is restated. A gate would save little on 14 flops and would add a branch to a clock tree that the ECO leaves in place.
     - ``trp_eco`` sign-off run (clock and power checks)
     - the clock checks and power of the release 1.1 layout are in TRP release notes
   * - E8
     - The plan limited the edit to 400 moved instances but gave no expected count.
     - Low
     - About 160 moved existing instances are expected (about 80 changed cells and one neighbour each), and the new cells go into free rows. The ECO script reports the count, and a count over 400 fails the stage.
     - patch stage's moved and resized report (``5_5_patch_moved.txt``), ``scripts/wire_compare.py`` for the nets routed again
     - the patch stage moves no existing instance and changes the size only of the base cells that it downsizes for area (302 in runs r34 and r35), each listed by name, and the setup swaps to SLVT after the route change some more masters (one existing cell in r34 and in r35). Release 1.1's counts are in TRP release notes
   * - E9
     - Five new inverting scan flops after ``close_valid`` would invert every later flop and ``scan_out`` and lengthen the chain by five, and in pipe 1 the link into them crossed clock leaves. Neither the scan shift test nor the hold check was told.
     - Low
     - Each pipe's 14 flops are stitched right after ``close_valid`` on its own leaf. Chains 1 and 2 grow to 1,567 and 1,568 flops with their polarity unchanged, and the four chain links that cross leaves are listed for the hold check at FF.
     - Scan shift check of the ECO revision, ``trp_eco`` sign-off run (hold at FF)
     - the scan shift check and hold at FF of the release 1.1 layout are in TRP release notes

Speed grade
-----------

The plan of the 1.1 GHz speed grade ``trp_1100`` and its limits were read once
against the released specification, constraints, testbench and run records,
and the reading gave cases S1 to S5. The fixes are in the section Speed grade
of TRP specification. The grade keeps the base's RTL (runs r40 and r41), so no
RTL change of the grade has a row. The patch of trial B1 in r41 was reviewed
once against the specification alone before it was set aside: the review found
no case in which the ports behave differently, and its other findings (a late
select left inside the close word's cone by the slot-seven override, a
behavioural select where kit cells were meant, the area of a second close word,
the renamed close select that the ECO's port map names, and X on an unknown
``warp{p}_ready`` through the AO22 selects) apply only to that trial.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 29 16 8

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
     - Status
   * - S1
     - Any added cycle breaks the locked testbench. The evict-backlog run expects beat 0 of the next transfer exactly six cycles before the warp of row 255 leaves, so a register stage between scanner and bin table, or a skid register in series after the output stage, fails it. Counter events taken at a skid's input instead of the port fail the exact counter check of the random runs.
     - High
     - The grade has no RTL change, so its ports behave as the base's cycle by cycle. Its synthesized netlist equals the base's but for the source paths in its attributes.
     - Locked testbench on the grade's RTL at a 912 ps period (``make function-grade``), coverage and mutants, gate-level runs in the grade's sign-off
     - passed (s30): bench, coverage 100%, mutants 30/30 and 20/20, gate-level runs on the synthesized and final netlists
   * - S2
     - The scanner to bin table path cannot close by the clock tree alone. Timed at 909 ps, ``r21`` misses by 51.8 ps in pipe 0 (39 ps of it clock skew) and by 22.7 ps in pipe 1.
     - High
     - A layout built at 909 ps, whose repair and tree work to the grade's period, closes it without an RTL change (trial A of r41). The duplicated group tag register was tried (B1) and gained 9 ps at the global route, and was not needed.
     - r40 (``r21`` at 909 ps by class), r41 (trials), the grade's sign-off by class (``make path-classes``)
     - met by layout (r42, s30): scanner to bin table +31.2 ps in pipe 0 and +19.7 ps in pipe 1 at SS, against -51.8 and -22.7 ps for ``r21`` at 909 ps
   * - S3
     - The specification's port budget counted from the ``gpu_clk`` pin and left ``warp{p}_valid`` 130 ps short at 909 ps, while the constraints and sign-off count from the mean arrival. The port register window becomes 45 ps, while the integration notes gave 50 ps.
     - Medium
     - The grade's port budgets count from the mean arrival, ``warp{p}_valid`` is named a near-critical path, the floorplan check holds the output stages within 45 um of the east edge, and the integration notes give 45 ps for the grade.
     - Grade's sign-off (setup and port skew), floorplan check in CI, TRP integration notes
     - met (s30): setup +13.5 ps at SS, output paths to ``warp{p}_valid`` +66.8 ps, port skew 30.8 ps against 45.5 ps; output stages within 45 um of the east edge in CI
   * - S4
     - The first draft of the grade's limits raised the cell ceiling to 90,000 for the same function, where the base's is 82,000.
     - Low
     - The ceiling stays at 82,000 with the base's basis.
     - ``signoff validate`` on the locked limits, the grade's size check
     - passed: ``signoff validate`` and the size check of s30 (36,956 cells, 82,000 planned)
   * - S5
     - With ``+period_ns=0.909`` the testbench's 1 ps step gives a 455 ps half period, and a ``ring_clk`` edge meets a ``gpu_clk`` edge about every 910 ns, so a crossing test may race.
     - Medium
     - The grade's runs use ``+period_ns=0.912``, a 456 ps half period that no ring edge meets, and each run prints its period.
     - Every testbench run of ``grade/design.json`` (``gpu_clk 0.912 ns`` in each log)
     - passed (s30): each run prints ``gpu_clk 0.912 ns``
