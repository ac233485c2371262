TRP specification
=================

TRP is the back end of one tile engine of the GPU. It takes resolved sample
tags from the hidden-surface unit (HSU), groups the samples of each quad by
primitive, packs the groups into warps of up to eight quads and sends the warps
to two shader cores. It contains two identical pipes, pipe 0 and pipe 1, one
per shader core, and one node of the configuration register ring. The pipes
run on ``gpu_clk`` at 1.0 GHz and the ring node on ``ring_clk`` at 100 MHz,
asynchronous to ``gpu_clk``. The block is implemented flat in ASAP7 and signed
off as one level, ``trp``.

The ports, registers and every rule that you can observe at them are given in
TRP interface. This document shows how the design meets those rules and
derives its sizes, margins and budgets. Forecast figures are marked as
estimates, and measured figures name the run that made them.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Level and top module
     - ``trp`` (ECO revision ``trp_eco``)
   * - Clocks
     - ``gpu_clk`` 1.0 ns and ``ring_clk`` 10 ns, asynchronous to each other
   * - Resets
     - ``gpu_rst_n`` and ``ring_rst_n``, active low
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 10 ns and ``scan_en`` high)
   * - Sizing parameter
     - ``OPEN_WARPS``, open warps per pipe, 10 in this design, 6 to 10 allowed
   * - Macros
     - 12 ``fakeram_256x64`` (tag buffers) and 2 ``fakeram7_64x256`` (warp queues)

One pipe
--------

A pipe is a chain of registered stages. The table follows one single-tag quad
that completes a warp, counted from the cycle *a* in which its beat is
accepted, with the scanner keeping pace and the link ready.

.. list-table:: One quad through a pipe
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Action
   * - a
     - Transfer
     - Beat k is on the port with ``valid`` and ``ready`` high. The input
       register (IR) captures it at the end of the cycle.
   * - a + 1
     - Input register
     - The IR writes row k into the three macros of the buffer being filled.
       By write-through, S1 captures the same quad at the end of the cycle.
   * - a + 2
     - S1 and S2
     - S1 holds quad k. S2 compares its tags, finds the leaders and their
       coverage, and writes one FIFO entry at the end of the cycle.
   * - a + 3
     - S3
     - The splitter picks the lowest leader of the FIFO head and loads the
       group register.
   * - a + 4
     - Bin table
     - The group is matched and appended. The completed warp loads the close
       register at the end of the cycle.
   * - a + 5
     - Close register
     - The queue passes the warp to the output stage (bypass).
   * - a + 6
     - Output stage
     - ``warp_valid`` is high with the warp, which leaves at the first edge
       with ``warp_ready`` high.

When the scanner reads a row from a macro instead, S0 issues the address in
cycle *r*, the macro output is valid in *r* + 1 and S1 captures it at the end
of *r* + 1, one cycle later than by write-through.

Transfer and input register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is one layer of one tile, exactly 256 beats, and beat k carries
quad k in the HSU's order. The IR sits at the west edge. It captures every
accepted beat with its tile, ``first`` and ``pass_end``, and in the next cycle
drives the write port of the buffer being filled, at the row given by a count
of the rows already written. After a reset, and after every beat 255, the pipe
expects beat 0 and discards beats until one arrives with ``first``.

``ready`` is a register computed one cycle ahead from the next state of the
writer and the scanner, and it is ANDed with the reset synchronizer's output.
It is high only if a beat accepted in that cycle can be written in the next
cycle. The IR's clock gate is enabled by that register and not by ``valid``,
so the inputs, which arrive up to 400 ps after the edge, never reach a gate
enable.

Tag buffers
~~~~~~~~~~~

There are two buffers. Each is three ``fakeram_256x64`` holding tag bits 63:0,
127:64 and 191:128 of a quad, one row per quad. Each buffer also keeps in
flops a loaded flag (a transfer has started in it and its scan has not
ended), a filled flag (all 256 rows written), its tile and its pass-end flag.
The writer fills the buffers in turn (0, 1, 0, ...) and the scanner scans them
in the same order. Writer and scanner can work in the same buffer, by
write-through or catch-up, or in different ones.

A beat that can start a transfer is accepted only if a buffer is not loaded
or the scanner takes row 255 of that buffer in the same cycle. Because
``ready`` looks one cycle ahead, it is high in the cycle in which a buffer
frees, and in steady state with single-tag quads and a ready link a transfer
takes exactly 256 cycles at the port.

Every macro has a single port. A write from the IR always wins it, and the
scanner reads a buffer only in a cycle in which that buffer is not written.
The scanner takes each quad in one of two ways:

* Write-through. The IR holds the scanner's next row of the buffer being
  scanned, and S1 captures the IR's quad at the end of that cycle.
* Read. The row is already written and the IR does not write that buffer in
  this cycle. S1 captures the macro output at the end of the next cycle.

Because the read path is one cycle longer, a read in cycle *t* and a
write-through in cycle *t* + 1 would load S1 at the same edge. The sequencer
never makes a write-through in the cycle right after a read.

Catch-up answers review case C3. The ready logic lowers ``ready`` for the next
cycle in three cases, each only if the scanner will have FIFO credit in the
next cycle or the one after:

* the scanner is behind the writer in the buffer being filled,
* the scanner is about to deliver row 255 of the other buffer and then enter
  the buffer being filled,
* the scanner is level with the writer but will lack credit in the next cycle.

The macros then serve reads in the cycles without a write. ``ready`` rises
again in the cycle of the scanner's last read, so the beat accepted then
reaches the IR just as the scanner needs it and is taken by write-through.
With single-tag quads catch-up costs no cycle of the group stream, because the
writer waits instead. In run ``test=catch_up`` a pass-end layer with eight
tags in quad 10 (263 groups) takes 263 cycles at the port, one per group.

Catch-up has one limit. After a link stall long enough to fill both buffers,
the scanner can enter a buffer that the writer has nearly finished. The writer
is then held until the scanner has read almost the whole buffer, up to 255
cycles, so that transfer takes up to 512 cycles at the port before the next
one returns to 256. The group stream loses no cycle. Run
``test=tile_end_open`` shows it after such a stall, where one transfer starts
257 cycles after the one before and takes 512 cycles at the port.

Scanner
~~~~~~~

S0, the read sequencer, keeps the next row to deliver and the buffer being
scanned. It delivers at most one quad per cycle into S1, in row order. A count
of the quads between delivery and pop (the read in flight, S1 and the FIFO)
gives the credit, and a quad is delivered only while that count is below 4.
A read takes the buffer's tile and pass-end flag when it is issued, because
the buffer can be handed to the writer before the data arrives.

S1 is a 3:1 select (buffer 0 macros, buffer 1 macros, IR) into a 192-bit
register, with the quad's row, tile and pass-end flag. The macro's
clock-to-output leaves room for this select and no more. When S1 is loaded
with row 255 of a transfer that ends a pass, the scanner raises
``pass_last_read`` for one cycle. That cycle is cycle 0 of the pass end.

S2 is combinational on S1. It forms the 16 x 16 equality matrix of the valid
tags, the leader mask (a valid sample with no equal sample of lower index) and
each leader's coverage row (every sample equal to it, itself included). It
writes them with the 16 tags, row, tile and pass-end flag into a four-entry
quad FIFO. The FIFO shifts toward a fixed head, and each entry carries flags
for no, one or two leaders left, so the pop decision comes from registers.

S3, the splitter, takes the lowest leader of the FIFO head that is not yet
taken, loads one group into the group register and clears the leader in the
head entry. It pops the entry with its last leader. An entry without a leader
pops in one cycle and gives no group, except the last quad of a transfer,
which gives a marker group with empty coverage. The last group of the last
quad carries ``tile_end`` and the transfer's ``pass_end``. The bin table's
ready is a late signal, so S3 advances on registered space, with a skid
register behind the group register.

S3 tells the transfer port one cycle ahead when it will pop, so that
``ready`` falls in time for catch-up. It pops in the next cycle when it has
space and at most two leaders left in the head, or when a full skid drains
into the group register in this cycle, which only the bin table's ready
tells, and the head has one leader left.

Bin table
~~~~~~~~~

The bin table holds ``OPEN_WARPS`` entries in flops. Each has a live bit, a
leaving bit, an 11-bit tag, a 12-bit tile, an 8-bit fill mask and eight slots
of position and coverage. The fill mask gives both the quad count and the next
slot. An age matrix orders the entries. An entry is free when neither bit is
set. A leaving entry holds a warp that is closed in the warp stream (stale at
a tile end, or full) and waits for the close port.

Match, hit-or-allocate and fill update form one loop of one cycle, because
each group needs the result of the one before. No wide mux sits in it. Every
slot, tag and tile is written straight from the group register, and only its
clock gate enable is decoded. One group is taken per cycle:

* A marker group matches nothing, allocates nothing and never stalls.
* On a hit (a live entry with the same tag) the group is appended and the
  count rises by one. At the eighth quad the warp closes at once if no entry
  is leaving and the close port is free. Otherwise it becomes leaving (full)
  and the youngest entry.
* On a miss the group takes the lowest free entry. With no free entry it takes
  the oldest leaving entry, in the cycle in which that entry closes. With no
  leaving entry either, the oldest live entry is evicted (closes) and reused.
* On a group with ``tile_end``, after its own append, every live entry becomes
  leaving. All of them become younger than every entry already leaving and
  keep their order.
* Whenever an entry is leaving and the close port is free, the oldest leaving
  entry closes. No other close uses the port in that cycle.
* A group stalls only on a miss with no free entry while the close port is
  busy.

A live warp is evicted only when every entry is live, and each close takes the
oldest leaving entry first. The warps and their order therefore do not depend
on link stalls or bubbles (review case C6). TRP interface, section Warp
stream, gives that stream without timing.
The ECO revision adds a starvation close that depends on timing (see ECO revision).

A group with ``pass_end`` sets a pending flag. ``pass_ack`` rises in the cycle
after a cycle in which the flag is set, no entry is leaving, and the close
register is empty or being accepted. The counter events (tag group,
eviction) are registered and reach the counters one cycle later.

The age order and the close select are kept as named signals, and space is
left around each bin table's close select, because the ECO revision adds the
starvation rule there (about 100 gates and 10 flops over both pipes).

Close register and warp queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The close register holds one warp. The queue is one ``fakeram7_64x256`` of 64
rows and a two-entry output stage at the east edge. Bits 255:219 of a warp
are zero and are not stored. The macro has one port and serves one access per
cycle:

* Bypass. A close goes straight into the output stage when the macro holds no
  warp, no read is in flight and the output stage has room.
* Dequeue. A read of the oldest warp, which enters the output stage at the end
  of the next cycle.
* Enqueue. A write of the close into the macro.

The pass window runs from the cycle after ``pass_last_read`` to the cycle of
the ``pass_ack``. Outside it the dequeue has priority, and a close enters the
macro only while the macro holds fewer than 48 warps. This keeps 16 rows in
reserve for the closes of a pass end, which are at most ``OPEN_WARPS``. In the
window all 64 rows may be used and the enqueue has priority.

``close_ready`` comes from registers alone, because the link's ready arrives
too late to reach the bin table in the same cycle. It is high when the macro
is idle, or when the macro is below its limit and either the pass window is
open or no read is expected. A read is expected when the macro holds a warp
and the output stage has room for it, or when the output stage holds a warp
and ``warp_ready`` was high in the previous cycle. A wrong guess costs one port
cycle when the link starts or stops. The bypass, enqueue and dequeue choices
are formed for a ready and for a stalled link, and ``warp_ready`` selects
between them.

Outside the pass window, a close that meets an empty macro while its last read
is in flight waits one cycle and then bypasses. Writing it would meet the
dequeue priority again, and enqueues and dequeues would then alternate at half
rate for as long as every group closes a warp (review case C5).

Warps leave in close order. The output stage drives ``warp_data`` from a
register and ``warp_valid`` from a register ANDed with the reset
synchronizer's output.

Throughput
----------

These rules hold for each pipe at every legal ``OPEN_WARPS``:

* The pipe takes one tag group per cycle while the close port can take its
  closes.
* A quad with k distinct valid tags takes k splitter cycles, and a quad with
  none takes one. A transfer of single-tag quads therefore takes 256 cycles,
  and in steady state exactly 256 cycles at the port, with no bubble at buffer
  handover. Run ``test=workload`` reports the mean (``tile_cycles``) as 256.
* Quads with several tags slow the transfer port, not the group stream.
* A tile end costs no cycle. A warp that fills while other entries are leaving
  waits in its entry.
* At a pass end the only bubble is the HSU's wait for ``pass_ack`` (see Pass
  acknowledge budget).
* A link stall fills the output stage, then the macro up to 48 rows outside a
  pass window. Closes then wait, and a group that needs the close port stalls
  the group stream, the scanner and, through the buffers, ``ready``.

When the link is ready again after a stall, the dequeue takes the port from
the next cycle on, so the backlog leaves at one warp per cycle while closes
wait.
Once the macro is empty, closes bypass at one per cycle again. When every
group closes a warp, the group stream therefore stops for about as many cycles
as the backlog holds warps and then runs at full rate. It never settles at
half rate. TRP interface, section Warp queue after a link stall, gives the
bound.

Ring node and counters
----------------------

The ring node runs on ``ring_clk``. Each frame passes one forwarding register,
which has no reset, so the ring keeps working for the other engines while this
node is in reset. Every frame leaves with its hop count decremented, and a
frame is executed only at hop count 0 and not done (review case C1).

Each pipe has seven 32-bit event counters on ``gpu_clk``. A frame must leave
one cycle after it arrives and cannot wait for a crossing, so a counter read
returns a ring-side copy. A four-phase request and acknowledge loop, with a
two-flop synchronizer each way, refreshes that copy every 60 ns. The
``gpu_clk`` side answers a request only after it has seen the request low
since its own reset. It then loads all 448 counter bits into a hold register
at one edge and raises the acknowledge. The ring side copies the hold register
and drops the request, and after each turn it keeps the request low for three
cycles, so an acknowledge still high from a turn that a reset cut short falls
and passes the synchronizer first.
From a reset until the first refresh after it the copy is marked stale, and
counter reads return 0.

The control bits (clear, freeze) reach ``gpu_clk`` through a two-flop
synchronizer a bit. The ring node keeps the control register that frames read
and write, and a second two-bit register, the word that crosses, which follows
it one bit at a ``ring_clk`` edge. So the counters see, at every ``gpu_clk``
edge, a word that the crossing word held. A change of both bits goes through
clear alone (0 to 3) or through both set (1 to 2 and 2 to 1), a step a
``ring_clk`` cycle, and each step holds the counters as the old word or the
new one does. From both set to both clear the bits fall together, since clear
alone and freeze alone both hold the counters at 0. A ring reset clears the
crossing word at once for the same reason. The frame, the registers, the
copy's age and the reset rules are given in TRP interface.

Reset
-----

``gpu_rst_n`` passes a two-flop synchronizer that asserts asynchronously and
releases synchronously. Its two flops are the kit's DFFASRHQNx1. Its output
resets every ``gpu_clk`` control flop synchronously and is ANDed into
``xfer{p}_ready``, ``xfer{p}_pass_ack`` and ``warp{p}_valid``, so these drop
in the cycle in which the pin falls. The ring side sees the same output,
uninverted, through a two-flop synchronizer in ``ring_clk``. While it sees
the reset it drops its counter request and marks the copy stale (review case
C2).

``ring_rst_n`` passes a plain two-flop synchronizer in ``ring_clk``, so both
its assertion and its release are synchronous (review case C4). That one
signal resets the ring-side control and chooses between executing a frame and
passing it on, so a reset never changes a frame in the middle of a capture.

Datapath flops and the macros have no reset. Buffer, FIFO, table and queue
state is held in control flops, so stale contents are never used. What each
reset does at the ports and how long it must last are given in TRP interface,
section Resets.

Protocol models
---------------

Two Murphi models check the protocols at the smallest sizes at which requests
collide. ``model/transfer.m`` models the transfer port, the two buffers with
write-through, reads and catch-up, the quad FIFO credit, the pass end with its
acknowledge and the HSU's wait for it, and a ``gpu_clk`` reset. It uses 4-row
buffers and layer numbers modulo 3, and a quad's layer stands for its tags. It
found that a read must take the buffer's tile and pass-end flag when it is
issued and not when its data arrives, because the buffer can change hands in
between.

``model/pipeline.m`` models the splitter and the bin table cycle by cycle with
3 entries of 2 slots, 4 tags and tiles of 2 quads, and compares every close
with a table that has no stalls. The close port's ready is chosen freely in
every cycle, so the model leaves out the warp queue. It checks the close
order, the acknowledge bound and that the pipe drains on a ready link.

Floorplan
---------

The outline is rectangular at 1.25:1, wider east-west. Pipe 0 is the north
half and pipe 1 the south half. Their macros, pin spans and power grid are
mirror images about the horizontal center line; their logic is placed by the
tool, and the base layout ``r43`` is not a mirror image in it (see Ring-side
cells below).

* The tag macros of pipe 0 form a row along the north edge, and those of
  pipe 1 along the south edge, from about 15 um east of the west edge. They
  stand in three facing pairs. Slice k of buffer 0 with its pins east faces
  slice k of buffer 1 with its pins west across a pin channel of 10 um, so one
  channel carries the slice's write data, which both macros take, and both of
  its read buses.
  Pairs stand back to back 2 um apart. No macro is rotated by 90 degrees,
  because its M4 pins would then lie along a horizontal edge.
* The queue macros sit in the north-east and south-east corners with their
  pins facing west, toward the queue control.
* The center band holds both pipes' logic along the data flow. The input
  registers are at the west end, each scanner under its tag row, the bin
  tables east of center, and queue control and output stages at the east end.
  The ring node's registers sit at the south edge, in the gap between pipe 1's
  tag row and its queue macro, next to the ring pins.
* Pin channels narrower than about 10 um get a hard placement blockage and
  channel mouths a soft one. Every macro gets a halo.

Ring-side cells
~~~~~~~~~~~~~~~

No script places the event counters, their hold register or the ring-side
copy. In ``r43`` they are 4,478 cells and 800 um², about a tenth of the
standard cells, and the placer puts both pipes' counters, the hold register
and the copy in one block in pipe 1's half: from the ring node at the south
edge up to y = 90 um, between x = 101 and 179 um, between pipe 1's scanner
and its bin table (``make ring-report``, as in ``r21``, run ``r36``). Pipe 1
does not pay for the block in timing. Routed, its scanner to bin table setup
slack at SS is +117.5 ps against pipe 0's +95.7 ps, and its bin table loop
+154.6 ps against +131.3 ps, and its scanner to bin table nets are 15%
shorter than pipe 0's. The block's worst setup path, +48.4 ps at SS, is an
input path at the east edge that these cells do not touch.

Three placements of these cells by a floorplan script were tried on the
netlist and floorplan of ``r21`` and judged at placement and global route
(runs ``r37`` to ``r39``). The ring node reads the copy through a pipe select
that pairs copy bit k of pipe 0 with copy bit k of pipe 1, so the 448 bits
meet in one place:

* Each pipe's cells in the gap beside its queue macro (``r37``): pipe 0's 224
  copy bits then cross the block, and the global route has 7.8% more wire and
  4.7 ps less setup slack than ``r21``'s.
* Two boxes that meet on the center line between the two scanners, from the
  west end of the tag rows, with the registers fixed in bit slices, copy words
  next to the line, then hold, then counter words (``r39``; ``r38`` spread the
  cells instead and lost 7% of wire at placement): the pipes become near mirror
  images and setup after the global route gains 4.7 ps (+12.74 against
  +8.04 ps), with the same hold, no overflow and 112 fewer hold buffers, but the
  wire is 0.59% longer and pipe 1 ends further ahead of pipe 0 (+38.6 ps on the
  scanner to bin table paths against +14.6 ps).

None met the bar of no worse wire length and hold, setup and overflow than
``r21`` with pipe 1's figures coming to pipe 0's, so no script places these
cells.
The global placer's own fences cannot serve here: it counts the macros as
fixed area in each region and diverges (``r37``).

Sizes
~~~~~

``OPEN_WARPS`` is 10. Run r02 synthesized the block at 6, 8 and 10, and each
step of two entries adds about 1,250 cells. At 10 the block places 40,622
cells (r07), the top of the accepted range. The requirements estimated about
48,000 cells, and that estimate is corrected to about 41,000, the count that
the largest allowed ``OPEN_WARPS`` gives. No logic is added to reach a size.

The outline was derived again from each new placed area until RTL freeze, when
the first full routed layout (s07) gave 7,497 um² of standard cells and
19,191 um² of cells, taps and macros. The macros take 11,539 um²
(12 x 16.72 x 42.0 um and 2 x 33.25 x 46.8 um). That area at 52% density and
1.25:1 gives the final core, and the die adds eight rows (2.16 um) on each
side:

.. list-table:: Final outline
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Derived
     - Snapped to the site and row grid
   * - Core
     - 214.79 x 171.83 um (36,906 um²)
     - 214.758 x 171.720 um (36,879 um²)
   * - Die
     - 219.11 x 176.15 um (38,596 um²)
     - 219.078 x 176.040 um (38,567 um²)

The die is the goal on ``die_area_um2`` (at most 38,700 um²). The derivation
lives in ``flow/outline.tcl``, and the macro rows, channels, keep-outs and pin
spans are taken from the core it gives, so the outline is set in one place.
Utilization counts every standard cell, taps, clock tree and repair buffers
included, plus the macros, over the core, as the flow and the sign-off command
count it. The routed figure is held to 52% within half a point. The CI
floorplan check holds placement utilization to 44 to 52%.

Pins
~~~~

The block has 1,053 pins. Pins on the west edge use M4 (48 nm pitch), pins
on the east edge alternate between M4 and M6, and pins on the south edge use
M5 (48 nm pitch). Every pin is given two tracks.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 36 24 26

   * - Edge
     - Pins
     - Length available
     - Length needed
   * - West
     - 418, ``xfer0_`` on the north half and ``xfer1_`` on the south half, in the HSU's order (2 x 209)
     - half the core height a pipe
     - 20.1 um a pipe
   * - East
     - 516, ``warp0_`` above ``warp1_`` (2 x 258)
     - the core height less the two queue macros (2 x 46.8 um)
     - 49.5 um
   * - South
     - 118, ring 98, scan 17, ``gpu_rst_n``, ``ring_rst_n``, ``ring_clk``
     - the core width less pipe 1's tag row (ending 149.3 um from the west side) and its queue macro (33.25 um)
     - 11.3 um
   * - South-west corner
     - ``gpu_clk``, on the south edge west of pipe 1's tag row
     - 15 um
     - one pin

The east edge is the tightest. For any placed cell area above 6,500 um² the
sizing rule gives a core over 170 um high, which leaves more than 75 um between
the queue macros.
A tag row is 134.3 um long (3 x 43.44 um pairs and two 2 um gaps).

Each pin channel carries 212 signals (64 write bits, two 64-bit read buses and
two sets of address, chip enable and write enable). The 10 um channel has 642
vertical tracks on M3, M5 and M7, so the signals use about a third of them
before power straps.

Clocks
------

``gpu_clk`` enters at the south-west corner, where the neighbor's clock spine
ends, and is farthest from the queue macros and the east-edge flops. The tree
is built by the tool from the pin and not from a hand trunk, because a hand
trunk leaves gated branches unbalanced. Clock wires are estimated with M5 RC,
and the root nets get double spacing. Their width stays at the minimum, because
the kit forbids M4 to M6 widths that are an even multiple of the minimum.

Each clock gate drives at most 24 flops within a box of 24 um half perimeter,
with no buffer between. The flow splits every gate's flops by location until
each group fits (the FIFO, queue, input, close and S1 gates have 50 to 345
flops, and some smaller gates spread over the bin table), gives each group a
copy of the gate with the same clock, enable and test enable, and places it at
the centre of its group. Every gate and copy is an SLVT ``ICGx5``. The tool then
builds one tree on the root nets, whose sinks are the gates and the ungated
flops alike, and the ungated flops get short buffer chains that bring them to
the median arrival of the gated flops. A gate with a tree of its own below it
came 70 to 120 ps after the ungated flops and set both the insertion delay and
the skew. The spread limit was added after one group of 23 flops over 30 um
reached 69.9 ps of clock-pin slew at TT (s07), against 60 ps.

Hold is repaired after the global route to a margin of 9 ps at FF, because
detailed routing took up to 7.5 ps at FF (r19) and the top level, which times
the block flat, reads hold a few ps worse than the block alone. After routing,
the hold ECO swaps a gate that launches an endpoint short of 5 ps to the LVT
cell of the same footprint, which clocks its flops a few ps later and changes
no wire. An endpoint that is still short, such as one launched from an input
port, gets a buffer before its pin if it has 60 ps of setup to spare at SS, and
only the two nets that the buffer splits are routed again (r21).

At SS the insertion delay must not exceed 350 ps and the skew 80 ps, over
every sink, which means every flop and macro clock pin. Clock gates are not
sinks. A clock gate sits about 35 ps ahead of its flops at SS, and counting
it would widen the skew window for no reason (review case R9). If the insertion delay forecast at
placement exceeds 300 ps, the clock buffers go to SLVT.

The macro clock pins are taken off the tool's macro tree and hung on the
register tree, each through a buffer of its own at the chosen tree point, so
that its 25 fF pin and long wire do not slow the flops of that branch. A macro
is clocked about 40 ps ahead of the flops' mean, inside the 80 ps window. A flop-to-macro path then needs only about 20 ps of its own
delay to meet the macro's 50 ps hold and the 10 ps hold uncertainty.

``ring_clk`` has its own small tree.

Timing budget
-------------

Budgets are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and
10 ps hold uncertainty. The kit gives these figures at SS. An LVT SDFHx1 has
about 87 ps clock-to-output and 25 ps setup, and an ICGx1 about 50 ps enable
setup. The tag macro has 50 ps setup and hold and 218 ps clock-to-output from
a typical-only model, so 240 ps with a 10% derate is used (estimate). In run
r01 (``OPEN_WARPS`` = 8), placed timing at SS with ideal clocks met with
97.2 ps of slack.

.. list-table:: Loops and internal paths
   :header-rows: 1
   :widths: 18 42 20 20

   * - Path
     - Logic
     - Budget
     - Estimate
   * - Bin table loop
     - group register, 11-bit compare on every entry, hit or allocate (free, oldest leaving, oldest live), slot gate enables and fill mask
     - 798 ps to a gate enable (1000 - 30 - 87 - 35 - 50), the gate clocked 35 ps ahead of its flops, 858 ps to a flop
     - about 14 gate levels
   * - Splitter pick
     - FIFO head, lowest untaken leader, 16:1 select of tag and coverage, leader flags
     - 858 ps (1000 - 30 - 87 - 25)
     - about 10 levels
   * - S1 read
     - macro output, channel wire, 3:1 select
     - 745 ps (1000 - 30 - 240 - 25 + 40 macro advance)
     - about 4 levels and 50 um of wire
   * - S2
     - equality matrix, leaders, coverage, FIFO write
     - 858 ps
     - about 9 levels
   * - Buffer write
     - IR to the farthest macro, up to 150 um
     - 793 ps (1000 - 30 - 87 - 50 - 40)
     - repeated wire

Port delays count from the mean clock arrival at the registers, as the
constraints and sign-off count them, not from the ``gpu_clk`` pin. A port path
has the period less the external delay and the 30 ps setup uncertainty, with
the capture register's setup or the launch register's clock-to-output inside
it, and the difference between its register's clock arrival and the mean adds
to it or takes from it. The port register window of 50 ps bounds that
difference.

.. list-table:: Ports, from the mean arrival
   :header-rows: 1
   :widths: 24 14 22 40

   * - Ports
     - External
     - Left in TRP
     - Path
   * - ``xfer{p}_`` inputs
     - 400 ps
     - 570 ps
     - pin straight into the IR at the west edge, 25 ps setup
   * - ``xfer{p}_ready``, ``xfer{p}_pass_ack``
     - 400 ps
     - 570 ps
     - 87 ps clock-to-output, reset AND and wire
   * - ``warp{p}_data``, ``warp{p}_valid``
     - 500 ps
     - 470 ps
     - 87 ps clock-to-output, buffer and wire; ``valid`` also passes the reset AND
   * - ``warp{p}_ready``
     - 500 ps
     - 470 ps
     - output stage and the selected queue choice, macro enable (50 ps setup)
   * - ``ring_in_``, ``ring_out_``
     - 4 ns
     - 6 ns less uncertainty
     - pin to forwarding register, register to pin

The minimum input delay is 0 ps, so each input needs the capture register's
clock arrival less the mean, plus 10 ps of hold uncertainty and the register's
hold time, of its own delay at FF.

Pass acknowledge budget
~~~~~~~~~~~~~~~~~~~~~~~

For single-tag quads and a ready link, with N warps closed by the pass end
(the warps open after its last group has been appended, and a warp that this
group completes), the pipe runs as follows from cycle 0.

.. list-table:: Pass end
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - 0
     - S1 holds the last quad, S2 writes its FIFO entry.
   * - 1
     - S3 loads the last group, with ``tile_end`` and ``pass_end``.
   * - 2
     - The bin table appends it, every live entry becomes leaving and the
       pending flag is set.
   * - 3 to N + 2
     - The N leaving warps drain, one per cycle, into the close register.
   * - 4 to N + 3
     - The queue takes one close per cycle (bypass, or enqueue with priority
       in the window).
   * - N + 3
     - No entry is leaving and the close register is being accepted.
   * - N + 4
     - ``pass_ack`` is high.

When the last group completes a warp, that warp closes in cycle 2 and
``pass_ack`` comes one cycle earlier, at N + 3. The limit is 7 + N, so the
margin is three cycles. In the window the queue never holds a close back
while it has rows, and the 16 rows kept in reserve outside the window leave
room for the closes of the pass end.
In the ECO revision a starvation close in cycle 2 delays a warp completed in that cycle by one cycle (see ECO revision).

When the scanner keeps pace, cycle 0 is two cycles after beat 255 is
accepted, so ``pass_ack`` comes N + 6 cycles after that beat. Run
``test=pass_ends`` measures 6 + N for every N from 0 to 10.

Power and IR drop
-----------------

The grid has M1 and M2 rails, M5 and M6 straps, M7, and M8 and M9 for power
only, with the supply pins on M9. Each macro gets M5 straps onto its M4 supply
bars. Static drop is judged at the typical corner (0.7 V) on the workload's
power, and must not exceed 3% on each rail, which is 21 mV on VDD and 21 mV on
VSS. TRP is flat, so the whole budget is spent at this level.

Macro power is 12 x 1.5 + 2 x 2.0 = 22 mW, which is 31.4 mA at 0.7 V (2.1 mA
for a tag macro, 2.9 mA for a queue macro). Logic power comes from the
activity of run ``test=workload``.

Scan and test
-------------

Every flop becomes an SDFH scan flop, which has only QN, so the chains invert.
There are eight chains, seven of about equal length on ``gpu_clk`` and a
shorter one on ``ring_clk``. No chain mixes clocks or ends on a synchronizer's first stage.
Flops are swapped after floorplan and stitched by location after global
placement. ``scan_en`` is the test enable of every clock gate. ``scan_in`` is
unread and ``scan_out`` tied low in the RTL, because the chains are stitched
in the layout.

The two DFFASRHQNx1 flops of the ``gpu_rst_n`` synchronizer stay off the
chains, because the kit has no scan flop with an asynchronous set or reset.

ECO revision
------------

The ECO revision, ``trp_eco``, adds a starvation rule to each pipe. When the
pipe's queue has been empty for 16 cycles, the oldest open warp that holds at
least two quads closes and is sent to the shader core. TRP interface, section
ECO revision, gives the rule as you see it at the ports. This section shows
how the bin table makes the close. The pass acknowledge bound and the rate of
one tag group per cycle do not change.

The revision is a patch to a copy of the frozen RTL. In the layout, the
starvation logic is a module of its own that the ECO stage joins to nets of
the routed base database. The clock tree and the macros stay in place, at most
400 existing instances move, and the new flops join existing clock leaves and
scan chains. It is signed off as ``trp_eco`` with the limits of the base
revision.

Starvation count and choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue is empty in a cycle when the close register, the queue macro, a
read in flight and the output stage hold no warp. The warp queue keeps each of
these in registers and gains one output, ``queue_idle``, which is
``macro_idle`` with ``head_valid`` low. ``second_valid`` needs no term,
because it is never set without ``head_valid``. The bin table adds
``close_valid`` low. ``warp_ready`` is not a term, so the link's late ready
never reaches the count.

The warp to close is chosen one cycle ahead and held in a register, so that
nothing new enters the bin table's one-cycle loop (see Close select).

.. list-table:: New registers, in each bin table
   :header-rows: 1
   :widths: 16 12 8 64

   * - Register
     - Bits
     - Reset
     - Next value
   * - ``starve_count``
     - 4
     - 0
     - 0 after a cycle in which the queue is not empty, otherwise one more,
       held at 15
   * - ``starve_pick``
     - ``OPEN_WARPS``, one-hot
     - 0
     - ``oldest_two_quads`` in a cycle in which the queue is empty and
       ``starve_count`` is 15, otherwise 0

``starve_count`` is 15 when the queue was empty in each of the 15 cycles
before this one. A bit of ``starve_pick`` is therefore set in cycle t only if
the queue was empty in each of the 16 cycles from t - 16 to t - 1, and it marks
the oldest qualifying entry at the start of cycle t - 1. The starvation close
(``starve``) is made in cycle t when ``starve_pick`` is not zero,
``close_valid`` is low and no entry is leaving. All three come from registers.

These terms are enough to drop a choice that cycle t - 1 made stale. The
queue was empty in t - 1, so it is empty in t exactly when ``close_valid`` is
low. Every close in t - 1, a completion or an eviction of the chosen entry
included, loads the close register and sets ``close_valid``. A tile end in
t - 1 makes the chosen entry leaving. No entry can become leaving in t - 1 in
any other way, because the close port was free and no entry was leaving. When
none of this happened, the chosen entry still holds the same warp with at
least two quads, because only a close frees an entry.

.. list-table:: Existing signals that the rule uses
   :header-rows: 1
   :widths: 28 20 52

   * - Signal
     - Module
     - Use
   * - ``macro_idle``
     - ``trp_warp_queue``
     - no warp in the macro and no read in flight
   * - ``head_valid``
     - ``trp_warp_queue``
     - the output stage holds a warp
   * - ``close_valid``
     - ``trp_bin_table``
     - the close register holds a warp
   * - ``entry_live``, bit 1 of ``entry_fill``
     - ``trp_bin_table``
     - the entry is open and holds two quads or more
   * - ``older``, from ``age_order``
     - ``trp_bin_table``
     - the age of each pair of entries
   * - ``leaving_any``, ``oldest_leaving``
     - ``trp_bin_table``
     - no starvation close while an entry is leaving, early close select
   * - ``oldest_live``, ``hit``, ``match``
     - ``trp_bin_table``
     - the base choices, with the picked entry left out of the match
   * - ``grp_ready``, ``stall_risk``
     - ``trp_bin_table``
     - unchanged, on the base hit

Close select
~~~~~~~~~~~~

An entry qualifies when it is live and bit 1 of its fill mask is set. The
chosen entry, ``oldest_two_quads``, is the qualifying entry that no other
qualifying entry precedes in the age order. It takes one term for each ordered
pair of entries, 90 at ``OPEN_WARPS`` = 10. ``starve_pick`` registers it, so
the entry closed in cycle t is the one chosen from the state at the start of
t - 1.

The starvation close is taken ahead of the group of the same cycle. In that
cycle the table acts as if the picked entry had closed before the group
arrived:

* The picked entry is removed from the live set that the group's tag is
  compared with, so the group is never appended to it. The term is the
  entry's ``starve_pick`` bit with ``close_valid`` low. It needs no leaving
  term, because a leaving entry is not live.
* A miss with no free entry takes the picked entry, as a miss takes the
  oldest leaving entry in the base design, and evicts nothing.
* A warp that reaches its eighth quad finds the close port taken. It becomes
  full, leaving and the youngest entry, as it does behind a busy port, and
  closes in the next cycle.
* The override that takes the eighth slot and the count of the close word
  from the group register is blocked. Without the block, a warp completed in
  this cycle would write its slot into the picked warp's word.
* ``starve`` joins the enable of the close register's clock gate, and the
  picked entry's live bit clears at the end of the cycle.

No close of another kind can take the port in that cycle. A drain is excluded
because no entry may be leaving, and a completion or an eviction turns into
one of the cases above. The group is always taken, because the close register
is empty and the port is free. ``stall_risk`` is therefore 0 in every cycle
with ``starve`` set, and ``grp_ready`` keeps the base hit.

In the base close select, ``hit`` chooses between the hit entry and the
oldest live entry, and an outer select puts the oldest leaving entry ahead of
both. The ECO revision widens only the outer select. It is taken whenever an
entry is leaving or ``starve`` is set, and it then gives the oldest leaving
entry or the entry of ``starve_pick``. The victim of a miss with no free entry
comes from the same outer choice.

The new paths are short because the choice is registered. In cycle t - 1 the
choice takes about eight gate levels from registers to the ``starve_pick``
flops (qualify, the pair terms, the empty term and the load), against 858 ps.
In cycle t ``starve`` is about three levels from registers (an OR of
``starve_pick``, ``close_valid`` and ``leaving_any``), ahead of ``hit`` at
about five. The reduced live set is one more input on each match gate, and it
comes from two flops, about two levels ahead of the tag compare. The tag
compare, ``hit`` and ``match`` therefore pass no more gates than before on
their way to the close register, the entry clock gates, the age order and the
live and leaving bits. These paths have the least slack in the bin table. In
run s07 at SS the age order ends with 49 ps, the close register data with
76 ps and the slot gate enables with 113 ps of slack, all on paths from the
group tag. A choice made in cycle t itself would have put three to four more
levels ahead of the match (about 105 to 220 ps at SS, estimate) and failed all
three. The level counts are estimates until the trial synthesis of the patch
at SS.

Size, clock and scan
~~~~~~~~~~~~~~~~~~~~

.. list-table:: New cells in each pipe (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - ``queue_idle`` and the empty term
     - 2
   * - ``starve_count`` increment, clear and hold at 15
     - 10
   * - Qualifying entries (live and two quads)
     - 10
   * - ``oldest_two_quads``, 90 pair terms in AOI222 and AND cells
     - 50
   * - ``starve_pick`` load term and its 10 AND terms
     - 12
   * - ``starve`` (OR of ``starve_pick``, ``close_valid`` and ``leaving_any``)
     - 5
   * - Early close select and victim choice
     - 10
   * - Live set without the picked entry, for the match and the live update
     - 10
   * - Completion, eviction, eighth-slot block and close enable
     - 4
   * - Total
     - about 115, and 14 flops

Existing cells in each pipe also take new inputs, among them the match
gates, the close select, the victim choice and the live update. At the
kit's LVT sizes the new cells take about 12 um² and the flops about 5.1 um² in
each pipe (estimate). The requirements estimated about 100 gates and 10 flops
over both pipes. The ECO revision needs about 230 cells and 28 flops. Most of
the logic is the choice of the oldest qualifying entry among ten, and 10 of
the 14 flops in each pipe hold that choice for one cycle to keep it out of
the bin table loop.

The ECO stage builds the new logic as a module of its own
(``eco/trp_starvation_patch.sv``), and a port map
(``eco/trp_starvation_patch.map``) names the base signal that each port reads
or replaces. ``scripts/eco_patch.py`` finds the database nets of each mapped
signal by function, from the functional classes of ABC over the routed base
database and the base netlist synthesized with the bin table's signals kept.
It synthesizes one copy of the module for each pipe behind a wrapper that
takes and gives every port in the polarity of its base net, and moves the
loads of five base signals to the copy's outputs.

.. list-table:: Base signals that the patch replaces, in each pipe
   :header-rows: 1
   :widths: 40 60

   * - Base signal
     - Replaced by
   * - ``leaving_any``
     - ``leaving_any`` or ``starve``
   * - ``oldest_leaving[e]``
     - ``oldest_leaving[e]``, or the picked entry while no entry is leaving
   * - live and tag equal, per entry
     - the same without the picked entry
   * - live and not complete, per entry
     - the same without the picked entry, where the database has a net of it
   * - live input of the gate that makes the next live bit
     - the live bit without the picked entry, in an entry without that net

Synthesis can leave an entry's live and tag-equal term on no net of its own,
with its complement split into two nets that meet in one OR group of each gate
that reads them. The stage then adds a gate that joins the two nets, reads the
term from it, and moves those pins of the gates to the patch output. In
``r45`` this is pipe 1's entry 6.

``pass_pending`` and ``pass_ack`` keep the base's ``leaving_any``. Their base
logic shares the close-now gate with the patched logic, so the stage copies
the 19 gates of their cone that read a moved pin and connects the copies to
the old nets. The stage proves the database with the plan applied equal to the
ECO netlist at every endpoint pin (ABC fraig) and stops if the proof fails.
The copies are mapped with the kit's small-drive cells as well as the flow's,
because the patch must fit the utilization band. In run r45 the patch holds
364 gates (345 in the two copies and 19 copied gates) and 28 flops, 38.7 um²
in all before its repair, and 288 pins of existing cells move to its outputs.

The patch stage removes and moves no existing cell. The plan spreads
the new cells over windows of 10 um, each of which takes new cells only up to
50% of cell area and 2,200 pins, and the legalizer places them with every
existing cell locked. The gates between base nets stay where their nets are.
The repairs size and buffer the new cells alone, with every existing cell and
net held. A new pin that holds by less than 9 ps at FF on placement parasitics
gets a delay buffer. Only the nets whose pins change are routed again,
together with any base net that must clear a router marker. The
incremental global route starts before the first edit, so that it sees every
edit, and a net that it leaves without guides gets guides on M2 to M4 over its
pins. ``flow/eco_patch_route.tcl`` then routes these nets in detail, with every
other wire kept, and fills the rows. The router cannot mend a marker between a
net that it routed and a wire that it kept, so it works in rounds, each in a
session of its own. The nets that each marker left names, base nets included,
lose their wires, and the global router, which routes only nets without wires,
gives them new guides. Only a fourth round would also take the nets of every
cell within 0.5 um of a marker: taken in the second round, they added about
1,000 base nets that no marker names (run r34).
``scripts/wire_compare.py`` lists every net whose wires differ from the base,
with the reason. Last, the paths that the route leaves with less than 5 ps of
setup at SS get LVT cells swapped to SLVT, which has the same footprint and
pins, so no wire changes. Each pass swaps one cell on each such path: the one
with the largest delay on it, or a cell of the patch if one has at least half
that delay, and never a cell whose output holds by less than 25 ps. Only if
30 such passes leave a late path are all LVT cells of the late paths swapped.
``flow/eco_setup.tcl`` picks the cells and ``flow/eco_swap.tcl`` applies the
swaps. Registers, clock gates, macros and every cell on a clock net keep their
masters.

A repair stage then works on the routed database (``make eco-repair``). A pin
that reads within 5 ps of the kit's 320 ps slew limit at SS gets its driver
swapped to the SLVT twin, unless the driver is a register, a clock gate, a
clock net's cell or SLVT already, and an endpoint that holds by less than 5 ps
at FF gets a ``BUFx2`` delay before its pin. ``flow/eco_repair_pick.tcl``
picks both on the stage's own extraction, which read the same as sign-off's
in run r45 (-0.50 ps of hold, 320.6 ps of slew), and ``flow/eco_repair.tcl``
places the delays with every other cell locked and routes their nets as the
route stage does. In run r46 it swapped one buffer of a scan enable net in
pipe 1's bin table and put delays before two of the new scan links.

The patch's own nets are judged twice. Its repair on placement parasitics
works to three quarters of the slew and capacitance limits. On the global
route, a new cell whose loads see more than 200 ps of slew at SS takes the
smallest larger size of its function that brings them under 200 ps, and a
cell with no larger size gets a buffer beside it that drives its loads. The
nets of every new cell that changed or moved then lose their guides, and the
route stage's first round routes them globally. In run r33 a ``NOR5xp2`` that
passed the placement-parasitics repair drove its loads at 346.9 ps once
routed.

The base revision routes at 52.39% (r43), which leaves about 39 um² under the
utilization goal of at most 52.5%. The patch and the repair of its cells take
more than that, and the rule's 28 registers and oldest-of-ten choice
alone need about 30 um², so the stage takes the rest from base cells. After
the incremental global route has ended, it downsizes existing combinational
cells outside the clock network and off the patch's and the ports' nets,
largest saving first, until utilization is at most 52.495%. A cell needs 100 to
900 ps of setup slack at its output in the functional mode to be a candidate,
since more marks a net that is constant there, such as the scan enable tree. A
smaller master is kept only if the output keeps 80 ps of setup, the pins of its
nets keep 10 ps of hold, its loads stay under 240 ps of slew and no capacitance
limit is broken, all on the base's routed parasitics. Since each of its nets is
routed again, the driver of each of them must also keep a quarter of its
capacitance limit at both corners, and the loads of its input nets must be
under 240 ps. In run r33 a ``NAND2x1p5`` that passed without that margin drove
24.47 fF at FF against its limit of 23.04 fF once its net was routed again. The downsizing runs
after the incremental route because that route takes the wires of every net of
a cell whose master changed inside it, even one that got its master back, and
gives them no guides. The nets of the downsized cells lose their wires, and the
route stage's first round routes them globally. In run r45, 123 base cells
take a smaller size, and the stage lists each with both masters.

The stage maps no gate again, and the four-state check after reset
(``x_after_reset``) runs on the final layout as one of the own checks.

Run s07 left 1,680 and 2,095 um² of free rows within 5 um of the close
register flops of pipes 0 and 1, so the new cells go into free rows and need
not push existing cells aside. Every existing cell is held, so none is
expected to move, against the limit of 400. The ECO script reports every
existing instance that moved or changed size, and more than 400 moved
instances fail the stage.

The new flops take no clock gate. A gate would save little power on 14 flops,
and it would add a branch to a clock tree that the ECO leaves in place. The
new flops join existing ungated ``gpu_clk`` leaves. A leaf that clocks a flop
with a path through gates alone from an input port or to an output port is
never used, because the warp link outputs and inputs have the least margin of
the tree. A leaf takes at most three new flops and nine flops in all, so that
no leaf buffer needs a new size and the clock pin slew stays within its limit.

The ECO script estimates where each new flop will stand, at the centre of the
logic that it connects to, and takes the eligible leaf with the fewest flops
among those whose driver is nearest that place. The new flops do not stand
beside ``close_valid`` but beside the entry logic that they read. A first
choice by the distance from ``close_valid`` put one of them 69 um from its leaf
driver, with a clock pin slew of 61.0 ps at TT (run s13).

The ECO stage's patch report lists the leaf of each new flop of release 1.1,
and ``make eco-clock-report`` measures the leaves.

The ECO script finds each leaf by query on the database that it edits. Before
and after the edit, ``make eco-clock-report`` reports the arrival of each
leaf, the insertion delay and skew over every sink at SS, and the setup slack
of ``warp0_valid`` and ``warp1_valid``.

Each pipe's new flops are stitched into the scan chain that passes
``close_valid``, right after it, so no chain mixes clocks. Each SDFH flop
inverts, and 14 is even, so every flop after the new ones and ``scan_out``
keep their polarity. Flops are counted from ``scan_in``. On the base layout
r43 both pipes' ``close_valid`` lie on chain 2, so in run r46 that chain takes
all 28 new flops and the other seven chains do not change.

.. list-table:: Scan chain 2 with the new flops (r43 and r46)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``trp`` (r43)
     - ``trp_eco`` (r46)
   * - Length
     - 1,554
     - 1,582
   * - Pipe 1 ``close_valid``, new flops
     - flop 312
     - flop 312, new flops 313 to 326
   * - Pipe 0 ``close_valid``, new flops
     - flop 1,146
     - flop 1,160, new flops 1,161 to 1,174
   * - ``scan_out[2]`` against ``scan_in[2]``
     - not inverted
     - not inverted

The scan shift test traces each chain's length and polarity from the final
netlist and shifts every chain through them. The
links into, between and out of the new flops cross clock leaves. The ECO
script puts a delay buffer before every new pin that holds by less than 9 ps
at FF on placement parasitics, and the hold check at FF covers every link.

Starvation close in a quiet pipe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows the base case. The link is ready, the bin table takes no
group, and at least one live warp holds two quads. Cycle e is the first cycle
in which the queue is empty.

.. list-table:: Starvation close
   :header-rows: 1
   :widths: 16 14 70

   * - Cycle
     - ``starve_count``
     - Event
   * - e - 1
     - 0
     - The link takes the last warp of the output stage. Nothing else is in
       the queue.
   * - e
     - 0
     - The queue is empty.
   * - e + 1 to e + 14
     - 1 to 14
     - The queue stays empty.
   * - e + 15
     - 15
     - The queue is still empty, so ``starve_pick`` loads the oldest
       qualifying entry at the end of the cycle.
   * - e + 16
     - 15
     - ``starve_pick`` is set, ``close_valid`` is low and no entry is leaving,
       so ``starve`` is set. The picked warp loads the close register at the
       end of the cycle, and its entry is free from the next cycle.
       ``starve_pick`` loads again, because the queue is still empty.
   * - e + 17
     - 15
     - The close register holds the warp, and the queue passes it to the
       output stage (bypass). ``close_valid`` is high, so ``starve`` stays
       low, and ``starve_pick`` clears at the end of the cycle.
   * - e + 18
     - 0
     - ``warp_valid`` is high with the warp, which leaves at this edge.
   * - e + 19
     - 0
     - The queue is empty again. This is the next e, so the next starvation
       close comes at e + 35 and its warp at e + 37.

If no warp qualifies at the start of cycle e + 15, ``starve_pick`` stays zero
and the close is made in the cycle after the first cycle at whose start a warp
qualifies, as long as the queue stays empty. A warp qualifies from the cycle
after its second quad is appended, so a warp whose second quad is appended in
cycle g can close from cycle g + 2. If the link is stalled in cycle e + 18, the
warp waits in the output stage and the count stays at 0 until it leaves.
After a reset the count starts at 0 in the first cycle in which ``gpu_clk``
logic is out of reset, so the first starvation close can come 16 cycles
later.

Pass acknowledge and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A starvation close never stalls a group. In its cycle the close register is
empty, so the port is free and the group is taken. In the next cycle the queue
bypasses the warp, so the port is free again for a close of another kind. A
transfer of single-tag quads therefore still takes 256 cycles at the port. The
rule adds closes only while the queue is empty, and a single-primitive stream
at full rate closes a warp every eight cycles, so after its first warp it never
leaves the queue empty for 17 cycles.

Once the last group of a pass end has been appended, no entry is live until
the HSU starts its next layer after ``pass_ack``. A starvation close therefore
falls in cycle 2 of the pass end or earlier, never later, and the choice for a
close in cycle 2 is made in cycle 1. A close in cycle 2 takes the port ahead
of the last group, and a warp that this group completes waits one cycle as
full, so ``pass_ack`` comes at N + 4 and not N + 3. N does not count a warp
that the starvation rule closed. The limit of 7 + N holds with the same margin
of three cycles.

Verification
~~~~~~~~~~~~

The warp stream of the ECO revision depends on timing. TRP interface, section
ECO revision, says what the reference model still predicts and how a
testbench checks the stream.

The pipeline model of the ECO copy keeps 3 entries of 2 slots and lowers the
qualifying threshold to one quad. With 2 slots a live entry never holds two
quads, because the second quad fills the warp, so the real threshold would
never make a starvation close. Three slots would also need tiles of three
quads, because a warp gains at most one quad from each quad of a tile, and the
base model already takes 116 s of the 300 s that the model script allows.
With the lower threshold every live entry qualifies. The model loads
``starve_pick`` by a free choice in any cycle in which the close register is
empty and no entry is leaving, which stands for every timing of the count and
the empty queue. It makes the close with the terms above and compares every
close with a stall-free table that makes the same starvation closes at the
same points of the group stream. The model leaves out the two-quad threshold
(and so a live entry older than the picked one that does not qualify), the
count itself, the warp queue and its bypass, reset and the counters. The
testbench runs of the ECO revision cover them.

The ECO sign-off proves the patched RTL equivalent to the edited netlist. The
cell and flop counts of the table above are the plan's estimates. The patch
that the ECO stage builds is larger (see Size, clock and scan). Release
1.1's figures measured on the layout are in TRP release notes and in the run
record ECO layout as a contained change.

Speed grade
-----------

A faster part of the GPU resolves 35.2 Gpixel/s over four engines at two
quads per cycle, so its ``gpu_clk`` runs at 1.1 GHz (909 ps). The speed grade
``trp_1100`` is a third level beside ``trp`` and ``trp_eco``. It has the base
revision's function, without the starvation rule, and it behaves at its ports
exactly as the base does, cycle by cycle. TRP interface applies to it
unchanged.

The grade is the base's RTL laid out again under constraints of its own. What
it changes lies in its own files, so the base's netlist, layout and figures
stay those of release 1.1:

.. list-table:: What the grade changes
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Grade
   * - ``gpu_clk`` period
     - 1,000 ps
     - 909 ps
   * - Bounds of one ``gpu_clk`` period (reset wires, crossings)
     - 1,000 ps
     - 909 ps
   * - External delays
     - 400 ps transfer, 500 ps warp links, 4 ns ring
     - the same, in ps, since the neighbours' clock-to-output and wires do not scale
   * - Port register window
     - 50 ps
     - 45 ps (5% of the period)
   * - Macro power
     - 1.5 and 2.0 mW
     - 1.65 and 2.2 mW
   * - Outline
     - 219.078 x 176.040 um
     - 220.050 x 176.850 um, from its own routed area
   * - Files
     - ``constraints/trp_func.sdc``, ``flow/config.mk``, ``signoff/trp.toml``
     - ``constraints/trp_1100_*.sdc``, ``grade/config.mk``, ``signoff/trp_1100.toml``

Scan shift and ``ring_clk`` stay at 100 MHz. Uncertainty, OCV, the limits on
insertion delay, skew and clock-pin slew, the SLVT share, the IR drop, the
routing layers and the cell ceiling are the base's. The grade's constraints
are generated from the base's by ``scripts/grade_sdc.sh``, which changes only
the period and the bounds of one period, and CI fails if they differ from what
it writes.

No RTL change
~~~~~~~~~~~~~

The base layout ``r21`` timed at 909 ps misses by up to 69.7 ps on the
``warp{p}_ready`` paths and by up to 51.8 ps on the scanner to bin table
paths (run r40). Both classes keep their slack at placement, so the loss
comes from a layout made for 1,000 ps. In ``r21`` the hold repair, made at
1,000 ps, put a 92 ps delay cell on the shared part of a ready path, and the
tree clocked pipe 0's group register 39 ps later than the close register that
captures its paths. A layout built at
909 ps with the base's RTL closes both classes (run r41, trial A). Two RTL
changes were tried against it and set aside. Using ready late and copying the
group tag register gained 9 ps of setup at the global route for 77 um² and
88 flops. Building the close word as two whole words cost 16% more wire. The
grade therefore keeps the base's RTL, and an RTL change would have to follow
review case S1, which allows no added cycle.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Every internal budget of Timing budget loses 91 ps. The bin table loop has
707 ps to a gate enable and 767 ps to a flop, the splitter pick and S2
767 ps, the S1 read 654 ps and the buffer write 702 ps.

Port budgets count from the mean clock arrival at the registers, as in
Timing budget, and the port register window of 45 ps bounds the difference
between a port register's clock arrival and that mean.

.. list-table:: Port budgets at 909 ps, from the mean arrival
   :header-rows: 1
   :widths: 24 14 22 40

   * - Ports
     - External
     - Left in TRP
     - Path
   * - ``xfer{p}_`` inputs
     - 400 ps
     - 479 ps
     - pin straight into the IR at the west edge, 25 ps setup
   * - ``xfer{p}_ready``, ``xfer{p}_pass_ack``
     - 400 ps
     - 479 ps
     - 87 ps clock-to-output, reset AND and wire
   * - ``warp{p}_data``, ``warp{p}_valid``
     - 500 ps
     - 379 ps
     - 87 ps clock-to-output, buffer and wire; ``valid`` also passes the reset AND
   * - ``warp{p}_ready``
     - 500 ps
     - 379 ps
     - the queue's pointers (25 ps setup), gate enables (about 40 ps) and the queue macro's chip enable and address (50 ps setup)

``warp{p}_valid`` is a near-critical path. It passes the reset AND after its
register and crosses from the output stage to the east pins, so the output
stages stay at the east edge.

Outline
~~~~~~~

The grade's first routed layout, trial A of run r41 in the base's outline,
held 19,357 um² of cells, taps and macros (52.489% of the base's core). That
area at 52% and 1.25:1 gives a core of 215.71 x 172.57 um (37,225 um²),
snapped to 215.730 x 172.530 um, and with eight rows (2.16 um) on each side a
die of 220.050 x 176.850 um (38,916 um²). The goal on ``die_area_um2`` in
``signoff/trp_1100.toml`` is 39,000 um². The derivation lives in
``grade/outline.tcl``. The macro arrangement, pin sides and pin order, the
``gpu_clk`` pin at the south-west corner and the clock tree method are the
base's, placed relative to the grade's core. The grade's layout in this
outline, r44, is at 52.008% (sign-off run s37).

The grade's clock tree is built by the base's method, with no useful skew:
the ungated registers are brought to the median arrival of the gated ones,
and no register is clocked early or late on purpose. In r44 the insertion
delay is 300.1 ps and the skew 69.1 ps at SS.

After the base's hold ECO, the grade's flow repairs slew on the routed
database. Each pin within 10 ps of the kit's 320 ps limit at SS gets its
driver swapped to the SLVT cell of the same size, which changes no wire. In
r44 no pin came that close, and no cell was swapped. Then a route repair
takes the wires off the nets that it lists and routes them again with every
other wire kept. It lists ``net7136`` and the ``ring_clk`` leaf net
``clknet_leaf_49_ring_clk``, whose M3 wires stood at a corner spacing that the
router's own check does not read (sign-off runs s34 and s35).

Testbench period
~~~~~~~~~~~~~~~~

The testbench is the base's, as released in 1.1. It assumes that no
``ring_clk`` edge meets a ``gpu_clk`` edge. With ``+period_ns=0.909`` its 1 ps
time step gives a 455 ps half period, and a ring edge meets a ``gpu_clk`` edge
about every 910 ns. The grade's runs use ``+period_ns=0.912`` instead, a
456 ps half period that no ring edge at 3.3 ns + 5k ns meets, within 1% of
909 ps (review case S5). Timing is judged by sign-off at 909 ps, and each run
prints its period.
