TRP interface
=============

TRP has a tag transfer port and a warp link for each of its two pipes, a
register ring port, scan ports, two clocks and two resets. Each pipe takes
transfers from the hidden-surface unit (HSU) and sends warps to its shader
core. The two pipes are identical and independent, and ``{p}`` below stands
for 0 or 1. Every ``gpu_clk`` port is sampled and driven at the rising edge of
``gpu_clk``, and every ring port at the rising edge of ``ring_clk``. A
handshake completes at an edge at which both its valid and its ready are
high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 27 7 7 22 9 28

   * - Port
     - Dir
     - Width
     - Timing
     - Edge
     - Use
   * - ``gpu_clk``
     - in
     - 1
     - 1.0 ns clock
     - south-west corner
     - pipes and counters
   * - ``gpu_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of all ``gpu_clk`` logic, active low
   * - ``ring_clk``
     - in
     - 1
     - 10 ns clock
     - south
     - ring node
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the ring node, active low
   * - ``xfer{p}_valid``
     - in
     - 1
     - ``gpu_clk``, 0 to 400 ps
     - west
     - a beat is offered
   * - ``xfer{p}_first``
     - in
     - 1
     - ``gpu_clk``, 0 to 400 ps
     - west
     - the beat is beat 0 of a transfer
   * - ``xfer{p}_tags[191:0]``
     - in
     - 192
     - ``gpu_clk``, 0 to 400 ps
     - west
     - the quad's 16 sample tags
   * - ``xfer{p}_tile[11:0]``
     - in
     - 12
     - ``gpu_clk``, 0 to 400 ps
     - west
     - tile index, read on beat 0
   * - ``xfer{p}_pass_end``
     - in
     - 1
     - ``gpu_clk``, 0 to 400 ps
     - west
     - the transfer ends a pass, read on beat 255
   * - ``xfer{p}_ready``
     - out
     - 1
     - ``gpu_clk``, 400 ps
     - west
     - a beat can be accepted
   * - ``xfer{p}_pass_ack``
     - out
     - 1
     - ``gpu_clk``, 400 ps
     - west
     - one-cycle pulse, a pass end is complete
   * - ``warp{p}_valid``
     - out
     - 1
     - ``gpu_clk``, 500 ps
     - east
     - a warp is offered
   * - ``warp{p}_data[255:0]``
     - out
     - 256
     - ``gpu_clk``, 500 ps
     - east
     - the warp word
   * - ``warp{p}_ready``
     - in
     - 1
     - ``gpu_clk``, 0 to 500 ps
     - east
     - the shader core takes the warp
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``, 0 to 4 ns
     - south
     - a frame arrives
   * - ``ring_in_data[47:0]``
     - in
     - 48
     - ``ring_clk``, 0 to 4 ns
     - south
     - the arriving frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``, 4 ns
     - south
     - a frame leaves
   * - ``ring_out_data[47:0]``
     - out
     - 48
     - ``ring_clk``, 4 ns
     - south
     - the leaving frame
   * - ``scan_en``
     - in
     - 1
     - ``shift`` mode
     - south
     - scan shift, test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``shift`` mode
     - south
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``shift`` mode
     - south
     - chain outputs, low in the RTL

Input timing gives the external delay range, and output timing the external
delay after the port. The port budgets apply in ``func``. ``scan_in`` is
unread and ``scan_out`` is tied low in the RTL, because the chains are
stitched in the layout. Hold ``scan_en`` low in ``func``.

Tag transfer
------------

A transfer is one layer of one tile. It is exactly 256 beats, and beat k
carries quad k in the HSU's order, so the quad's position is its beat number.

* A beat is accepted at an edge at which ``xfer{p}_valid`` and
  ``xfer{p}_ready`` are both high. ``xfer{p}_valid`` may fall again without a
  handshake.
* ``xfer{p}_first`` marks beat 0. ``xfer{p}_tile`` is taken from beat 0 and
  ``xfer{p}_pass_end`` from beat 255. Both are ignored on every other beat.
* After a reset and after every beat 255 the pipe expects beat 0. While it
  expects beat 0, an accepted beat without ``first`` is discarded. It is not
  written, not counted and gives no group.
* ``first`` on any beat other than the expected beat 0 is a protocol error of
  the HSU and is ignored. The beat is taken as the next quad.
* ``xfer{p}_ready`` comes from a register and never depends on
  ``xfer{p}_valid`` in the same cycle. It is high only if a beat accepted in
  that cycle can be written into a buffer in the next cycle. It looks one
  cycle ahead, so it is high in the cycle in which a buffer frees. The same
  rule holds while beats are discarded.
* ``xfer{p}_ready`` is low while ``gpu_clk`` logic is in reset, while no
  buffer is free for a beat that can start a transfer, and during catch-up.
* While the scanner keeps pace, it takes each quad from the input register in
  the cycle in which the quad is written (write-through). When it has fallen
  behind in the buffer being filled and can take quads, ``ready`` stays low
  while the scanner reads the rows already written (catch-up). The group
  stream goes on during catch-up and only the HSU waits.
* In steady state with single-tag quads and a ready link, ``ready`` stays high
  and a transfer is accepted in 256 consecutive cycles.
* After a link stall that fills both buffers, the scanner can enter a buffer
  that the writer has nearly finished. That transfer then takes up to 512
  cycles at the port, because the writer waits while the scanner catches up,
  and the next transfer takes 256 again. The group stream loses no cycle.

Sample s of a quad (s = 0 to 15) is ``tags[12s+11:12s]``. Bit 11 is the valid
bit and bits 10:0 are the primitive index.

Warp link
---------

A warp is sent at an edge at which ``warp{p}_valid`` and ``warp{p}_ready``
are both high. Once ``warp{p}_valid`` is high, it stays high and
``warp{p}_data`` stays unchanged until the warp is taken, unless
``gpu_rst_n`` falls. ``warp{p}_ready`` is ignored while ``gpu_clk`` logic is in
reset.

.. list-table:: Warp word
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 24k+7:24k
     - position of slot k (k = 0 to 7), the quad's beat number
   * - 24k+23:24k+8
     - coverage of slot k, bit s set for each sample s of the quad that holds the warp's tag
   * - 202:192
     - tag (primitive index)
   * - 206:203
     - quad count, 1 to 8
   * - 218:207
     - tile index of the transfer
   * - 255:219
     - zero

Slots are filled in order from slot 0, in ascending position. The 24 bits of
every slot k at or above the count are zero.

Warp stream
-----------

The warps of a pipe depend only on the transfers it has accepted and on
``OPEN_WARPS``. They never depend on link stalls, bubbles or catch-up. You
can compute them as follows.
In the ECO revision starvation closes make them depend on timing (see ECO revision).

Each quad gives one tag group for each distinct tag among its valid samples,
in the order of the lowest sample that holds each tag. The group's coverage
has bit s set for every valid sample s with that tag. A quad with no valid
sample gives no group.

The pipe keeps at most ``OPEN_WARPS`` open warps, ordered by the time at which
they were opened. For each group in turn:

1. If an open warp has the group's tag, the group is appended to it. A warp
   that reaches eight quads closes.
2. Otherwise, if ``OPEN_WARPS`` warps are open, the oldest open warp closes
   (an eviction). A new warp is opened with the group.
3. After the last quad of a transfer has been handled, every open warp closes,
   oldest first (the tile end).

Warps leave on the link in the order in which they close.

Order and pass acknowledge
--------------------------

* Warps of a pipe leave in close order, so every warp of a transfer leaves
  before any warp of a later transfer.
* ``xfer{p}_pass_ack`` is a one-cycle pulse, given once for every accepted
  transfer whose beat 255 has ``pass_end`` set. When it is high, every warp of
  that transfer has left the bin table and has been taken by the queue.
* After beat 255 of a pass-end transfer the HSU must not send beat 0 of its
  next transfer to that pipe before ``pass_ack``. It may offer beat 0 in the
  cycle in which ``pass_ack`` is high. If it sends beat 0 earlier, a later pass
  end that reaches the bin table before the pending ``pass_ack`` shares that
  pulse.
* Cycle 0 of a pass end is the cycle in which the transfer's last quad is in
  the scanner's read register (S1), from a macro or by write-through. N is the
  number of warps that the pass end closes, which are the warps open after the
  last group has been appended and a warp that this group completes (0 to
  ``OPEN_WARPS``).
* For single-tag quads and a ready link, ``pass_ack`` must be high at most
  7 + N cycles after cycle 0. The design gives N + 4, or N + 3 when the last
  group completes a warp.
* When the scanner keeps pace, cycle 0 is the second cycle after the one in
  which beat 255 is accepted. ``pass_ack`` is then high at most 9 + N cycles
  after beat 255 is accepted, and the design gives 6 + N (5 + N when the
  last group completes a warp).

Warp queue after a link stall
-----------------------------

Each pipe's queue holds 64 warps in one single-port macro, behind one close
register and ahead of a two-entry output stage. Outside a pass window the
dequeue has priority, and a warp enters the macro only while the macro holds
fewer than 48 warps. The pass window runs from the cycle after cycle 0 of a
pass end to the cycle of its ``pass_ack``. In it the enqueue has priority and
all 64 rows may be used. With the link stalled, the macro fills to 48 warps
outside a pass window, or 64 in one, behind the two in the output stage. The
next close then stays in the close register, and every group that needs the
close port stalls.

The single port is the queue's limit after a stall. Suppose that, outside a
pass window, the macro holds B warps and the output stage two in cycle t,
``warp{p}_ready`` was low in cycle t - 1 and is high in every cycle from t on,
and every group closes a warp. Then:

* if B is below 48, one close enters the macro in cycle t,
* the link takes a warp in every cycle from t on, except cycle t + 2 when a
  close entered the macro in cycle t,
* the next close is taken in cycle t + B + 3, or t + B + 1 when B is 48,
* from then on the queue takes one close per cycle while ``warp{p}_ready``
  stays high.

The group stream thus stops for at most B + 2 cycles after the link is ready
again, and then runs at one group per cycle.

Register ring
-------------

The ring links the configuration nodes of several engines in a chain. TRP
forwards every frame with one cycle of delay and executes the frames addressed
to it.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - data
     - write data, or read data on the way back
   * - 37:32
     - address
     - word address in the node
   * - 41:38
     - hop
     - hop count
   * - 43:42
     - command
     - 0 idle, 1 read, 2 write, 3 reserved
   * - 44
     - done
     - the frame has been executed
   * - 45
     - stale
     - set by the executing node on a counter read of a stale copy, cleared on every other executed frame
   * - 46
     - error
     - set by the executing node for an unknown address, the reserved command or a write to a read-only word, cleared on every other executed frame
   * - 47
     - reserved
     - passed on unchanged

* A frame on ``ring_in`` in one ``ring_clk`` cycle is on ``ring_out`` in the
  next cycle. A cycle with ``ring_in_valid`` low gives ``ring_out_valid`` low
  one cycle later. No frame is held, dropped or added, also while either
  reset is asserted.
* Every frame leaves with its hop count one less than it arrived with, 0
  becoming 15, whether it is executed or not and also while the node is in
  reset.
* A frame is executed only if it arrives with ``ring_in_valid`` high, hop
  count 0, done clear and a command other than idle, and the node is not in
  reset. It leaves with done set.
* A read leaves with the register's value in data, which is 0 for a counter
  read of a stale copy. A write leaves with data unchanged. A frame with an
  error leaves with done and error set and data unchanged, and no register
  changes.
* An executed frame changes only in its hop count, data, done, stale and
  error bits. A frame that is not executed changes only in its hop count.
* To reach the node k places after the ring master (k = 0 for the first), the
  master sends hop count k. A frame reaches hop count 0 again only after 16
  more nodes, so a ring of up to 16 nodes executes each frame at most once. A
  frame addressed past the last node returns with done clear.
* The forwarding register has no reset, so ``ring_out_valid`` is unknown after
  power-up until the first ``ring_clk`` edge at which ``ring_in_valid`` is
  known.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 16 12 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - identity
     - read only
     - constant
     - 0x545250 in bits 31:8 and ``OPEN_WARPS`` in bits 7:0 (0x5452_500A for 10)
   * - 0x01
     - control
     - read, write
     - 0
     - bit 0 clear (counters held at 0 while set), bit 1 freeze (counters hold while set), bits 31:2 read as 0 and are ignored on a write, without error
   * - 0x02
     - status
     - read only
     - see Resets
     - bit 0 ``gpu_clk`` logic in reset, bit 1 counter copy stale, bits 31:2 zero
   * - 0x10 to 0x16
     - pipe 0 counters
     - read only
     - 0
     - in the order of the counter table
   * - 0x18 to 0x1E
     - pipe 1 counters
     - read only
     - 0
     - in the order of the counter table

Every other address (0x03 to 0x0F, 0x17, 0x1F and 0x20 to 0x3F) gives an
error.

.. list-table:: Counters (offset from 0x10 or 0x18)
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Counter
     - Counts
   * - 0
     - tiles
     - transfers whose beat 255 was written
   * - 1
     - quads
     - beats written (discarded beats are not counted)
   * - 2
     - tag groups
     - groups taken by the bin table, marker groups excluded
   * - 3
     - warps
     - warps taken by the link
   * - 4
     - evictions
     - open warps closed by a miss while ``OPEN_WARPS`` warps were open
   * - 5
     - pass ends
     - ``pass_ack`` pulses
   * - 6
     - link stall cycles
     - cycles with ``warp{p}_valid`` high and ``warp{p}_ready`` low

Counters are 32 bits wide and wrap. They run on ``gpu_clk``, count each event
one cycle after it, and are reset by ``gpu_rst_n`` only. Each counts at most
one event per cycle. Clear wins over freeze, and both win over an event in the
same cycle.

Counter copy
~~~~~~~~~~~~

A counter read returns a ring-side copy of the counters, which a four-phase
request and acknowledge loop refreshes without pause. Each direction passes a
two-flop synchronizer. The table follows one turn of the loop from the
``ring_clk`` edge t0 at which the request rises.

.. list-table:: One turn of the copy loop
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time after t0
   * - The request reaches the ``gpu_clk`` synchronizer's output, after two or three edges (the first may be lost to metastability)
     - 1 to 3 ns
   * - The ``gpu_clk`` side loads the hold register from all 14 counters at one edge and raises the acknowledge
     - 2 to 4 ns
   * - The acknowledge leaves the ring-side synchronizer
     - 20 ns
   * - The ring side copies the hold register, marks the copy fresh and drops the request
     - 30 ns
   * - The ``gpu_clk`` side drops the acknowledge
     - at most 34 ns
   * - The ring side sees the acknowledge low
     - 50 ns
   * - The request rises again, three cycles after it fell
     - 60 ns

The loop repeats every 60 ns. A copy loaded at t0 + 30 ns holds counters
sampled no earlier than t0 + 2 ns and is replaced at t0 + 90 ns, so a read
sees an age between 37 and 88 ns. These figures hold because the acknowledge
changes at most 4 ns after a ``ring_clk`` edge and is sampled cleanly. A bound
that does not rely on this lets each of the three acknowledge crossings
between two copies (its rise, its fall and the next rise) resolve one
``ring_clk`` cycle late, and it is 118 ns.

A counter read that leaves with stale clear carries values that the counters
held at a ``gpu_clk`` edge at most 118 ns (12 ``ring_clk`` cycles) before the
``ring_clk`` edge at which the read is executed. The testbench holds every
such read during traffic to 100 ns. A read that leaves with stale set carries
0.

A write of the control word reaches the counters at most 3 ``gpu_clk`` cycles
after the ``ring_clk`` edge that executes it. At every ``gpu_clk`` edge the
counters act as under either the old word or the new one. A write that changes
both bits reaches them in two steps one ``ring_clk`` cycle apart (0 to 1 to 3,
1 to 3 to 2, 2 to 3 to 1), and the first step already gives the counters the
values that the new word gives them. A counter read executed 10 or
more ``ring_clk`` cycles after the write that sets clear returns 0 for as long
as clear stays set (13 cycles by the bound that allows late acknowledge
crossings). The testbench reads 11 cycles after the write. An earlier read
returns either the value from before the clear or 0, never a mix within a
word. Freeze follows the same timing.

Resets
------

Each reset acts on its own clock domain. ``gpu_rst_n`` also resets the HSU's
transfer state and the shader cores' link state, which belong to the same
clock domain, so a transfer or warp cut by the reset is dropped on both sides.
Both clocks must run during either reset. Edges are counted from the pin's
change, and every figure below allows for one edge lost to metastability where
a synchronizer samples the change.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``gpu_rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``xfer{p}_ready``, ``xfer{p}_pass_ack``
     - low from the moment the pin falls, before the next edge
     - unaffected
   * - Transfers, tag buffers, scanner, bin table
     - emptied, open warps and a pending pass end are lost, the pipe then expects beat 0
     - unaffected
   * - Warp queue and ``warp{p}_valid``
     - ``warp{p}_valid`` low from the moment the pin falls, queued warps lost
     - unaffected
   * - Counters
     - reset to 0 and held there
     - keep counting, clear and freeze released within 4 ``ring_clk`` cycles and 3 ``gpu_clk`` cycles after the pin falls
   * - Ring forwarding
     - unaffected
     - unaffected, every frame leaves one cycle later with its hop count decremented
   * - Frame execution
     - unaffected, see Ring access during a ``gpu_clk`` reset
     - none from the fourth ``ring_clk`` edge after the pin falls. A frame captured at an earlier edge may be executed.
   * - Control register
     - kept
     - reset to 0
   * - Counter handshake
     - the ``gpu_clk`` side drops its acknowledge, the ring side drops its request, and the loop restarts after the reset
     - the ring side drops its request, the ``gpu_clk`` side then drops its acknowledge, and the loop restarts after the reset
   * - Counter copy
     - stale for reads at the fifth ``ring_clk`` edge after the pin falls and later, fresh again within 8 ``ring_clk`` cycles after the pin rises
     - stale, fresh again within 9 ``ring_clk`` cycles after the pin rises
   * - Status bit 0
     - reads 1 at the fourth ``ring_clk`` edge after the pin falls and later, and 0 again within 5 ``ring_clk`` cycles after the pin rises
     - follows the ``gpu_clk`` reset as usual

Asserting both resets together does both columns. They may be released in
either order, and the copy is fresh again within 9 ``ring_clk`` cycles after
the later pin rises.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Reason
   * - ``gpu_rst_n``
     - 40 ns (40 ``gpu_clk`` cycles, 4 ``ring_clk`` cycles)
     - The ring side must see the ``gpu_clk`` reset through its two-flop synchronizer. A 40 ns pulse holds at least three ``ring_clk`` edges, so one of them samples it cleanly, and the ring side drops its request and marks the copy stale. When ``gpu_clk`` logic leaves reset, its side of the loop therefore sees the request low, arms and answers the next request, so the handshake restarts (review case C2). The ``gpu_clk`` synchronizer and the pipes need only three edges.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - The plain two-flop synchronizer must sample the pin low cleanly at least once, and four cycles hold at least three edges. One cycle of reset clears every ``ring_clk`` control flop, drops the request and marks the copy stale. The request then stays low for three cycles, so an acknowledge still high from a turn that the reset cut short falls and passes the synchronizer before the next request.

After the resets end:

* ``gpu_clk`` logic leaves reset at the second or third ``gpu_clk`` edge after
  ``gpu_rst_n`` rises. Both buffers are free after a reset, so a beat 0
  offered from the first cycle is accepted no later than the fifth edge.
* The node executes every frame that it captures at the fourth ``ring_clk``
  edge after ``ring_rst_n`` rises or later. A frame captured at an earlier
  edge may pass on not done.

Ring access during a gpu_clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` and keeps executing frames while
``gpu_clk`` logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Access
     - Result
   * - identity
     - its value, as always
   * - control, read or write
     - as always, and a written bit acts on the counters once ``gpu_clk`` logic leaves reset
   * - status
     - bit 0 and bit 1 set, no later than the fifth ``ring_clk`` edge after ``gpu_rst_n`` falls
   * - counter
     - done and stale set and data 0, no later than the fifth ``ring_clk`` edge after ``gpu_rst_n`` falls
   * - any error case
     - as always

A counter read executed at an earlier edge can return the last copy with
stale clear. That copy is within the 118 ns bound.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - A buffer's macros
     - the input register writes a row, the scanner wants to read
     - The write wins. The scanner reads only in a cycle in which the buffer is not written, and never a row not yet written. When the row it needs is being written, it takes it by write-through.
   * - The scanner's read register
     - a read issued in cycle t, a write-through in cycle t + 1
     - Never both. The sequencer makes no write-through in the cycle after a read.
   * - A buffer
     - the writer wants a buffer still being scanned
     - A beat that can start a transfer is accepted only if a buffer is free or the scanner takes row 255 of that buffer in the same cycle. ``ready`` stays low until then.
   * - The close port
     - a group's eviction or eighth quad, the drain of a leaving warp
     - The oldest leaving warp has the port whenever one is waiting. A group that needs a new entry with none free takes that warp's entry as it closes. A group evicts a live warp or closes a warp at its eighth quad only when no warp is leaving. Otherwise the filled warp waits as leaving and youngest. The close order is the same in every case.
   * - The close port
     - a group needs the port and it is busy
     - The group stalls, and the groups behind it wait.
   * - The queue macro
     - an enqueue, a dequeue and a bypass
     - Outside a pass window the dequeue has the port whenever a read is expected, and a close waits. In a pass window the enqueue has the port. A close bypasses only when the macro is empty and no read is in flight. Outside a pass window, a close that meets an empty macro with its last read in flight waits one cycle and then bypasses.
   * - A counter
     - an event, freeze and clear in one cycle
     - Clear wins, then freeze. The event is lost.
   * - A counter
     - a ring read and a write that sets clear
     - See Counter copy. An early read returns the value from before the clear or 0.
   * - The control register
     - a ring write while ``gpu_clk`` logic is in reset
     - The write is taken and acts once ``gpu_clk`` logic leaves reset.
   * - A frame with hop count 0
     - the node enters or leaves reset
     - The synchronized reset decides at the edge that captures the frame. The frame is executed whole or passed on whole.
   * - ``pass_ack``
     - a second pass end arrives before the first is acknowledged
     - Both share one pulse. The HSU must not do this (see Order and pass acknowledge).
   * - The transfer framing
     - ``first`` on a beat other than the expected beat 0
     - Ignored. The beat is taken as the next quad.

ECO revision
------------

The ECO revision, ``trp_eco``, has the same ports, warp word, registers and
counters as the base revision, and every rule of this document holds for it
unless this section says otherwise. It adds the starvation rule to each pipe.
The identity word is the same in both revisions, so a testbench must be told
which revision it runs.

Starvation rule
~~~~~~~~~~~~~~~

A pipe's queue is its close register, the queue macro with a read in flight,
and the two-entry output stage. The queue is empty in a cycle when none of
them holds a warp. A warp offered on the link is in the output stage, so the
queue is not empty while ``warp{p}_valid`` is high, whether
``warp{p}_ready`` is high or low. ``warp{p}_ready`` has no other part in the
rule.

A starvation close is made in cycle t when all of these hold:

* the queue is empty in cycle t and in each of the 16 cycles before it,
* no warp is leaving (stale after a tile end, or full and waiting for the
  close port),
* an open warp held at least two quads at the start of cycle t - 1.

It closes the oldest open warp that held at least two quads at the start of
cycle t - 1. That warp is still open in cycle t, because a close in cycle
t - 1 would leave the queue not empty in t and a tile end would leave warps
leaving. The choice is made one cycle ahead, so a warp that gains its second
quad in cycle t - 1 is passed over in cycle t, even when it is older. Open
warps and their order are those of section Warp stream, so the oldest is the
one opened first. The warp closes with the groups appended to it in cycles
before t, the group of cycle t - 1 included, which is the quad count of its
warp word. A starvation warp therefore has a quad count of 2 to 7, and a warp
whose second quad is appended in cycle g can be closed from cycle g + 2. The
warp word has no field for the reason of a close, and the ECO revision adds
none, so bits 255:219 stay zero and a starvation warp looks like any other
warp.

The count of empty cycles works as follows:

* The first empty cycle e is the first cycle of a run of empty cycles. When
  the link takes the last warp of the queue in cycle x and the pipe closes no
  warp in cycles x - 1 and x, e is x + 1. After a ``gpu_rst_n`` reset, e is
  the first cycle in which ``gpu_clk`` logic is out of reset.
* Every cycle in which the queue is not empty restarts the count. Every close
  of any kind, the starvation close included, makes at least the two cycles
  after it not empty. A cycle in which a warp is offered and not taken makes
  the next cycle not empty.
* The first starvation close of a run of empty cycles can be made in cycle
  e + 16. If no warp held two quads at the start of cycle e + 15, it is made
  in the cycle after the first cycle at whose start one does, as long as the
  queue stays empty.

A starvation close in cycle t puts the warp in the close register in cycle
t + 1. The queue is empty, so the warp bypasses the macro and is offered from
cycle t + 2. ``warp{p}_valid`` was then low in each of the 18 cycles before,
from t - 16 to t + 1.

.. list-table:: When a starvation warp is offered
   :header-rows: 1
   :widths: 55 45

   * - Case
     - First cycle of ``warp{p}_valid`` with the warp
   * - The link is ready, the bin table takes no group, the link takes the
       last warp of the queue in cycle x, and an open warp holds two quads
     - x + 19, then one more every 19 cycles, oldest first, until no open
       warp holds two quads
   * - ``gpu_clk`` logic leaves reset in cycle r
     - r + 18 at the earliest
   * - The queue is empty from cycle e on, and the second quad of the only
       warp that qualifies is appended in cycle g
     - the later of e + 18 and g + 4
   * - Single-tag quads with the scanner keeping pace, the queue empty from
       cycle a - 10 on, and the beat with a warp's second quad accepted in
       cycle a
     - a + 8. The group of the beat accepted in cycle a + 1 is appended to
       the warp if it has the warp's tag. The group of the beat accepted in
       cycle a + 2 meets the close and is not appended to that warp.

The last row means that after the queue has been empty for 16 cycles, for
example after a reset or a pause of the HSU, the first warp of a
single-primitive transfer closes at three quads and the next quads of that
primitive start a new warp.

Requests that meet in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Resource
     - Requests
     - Outcome
   * - The close port
     - a starvation close and a group that gives another warp its eighth quad
     - The starvation close takes the port. The filled warp waits as leaving
       and youngest, and closes in the next cycle after the starvation warp.
   * - The chosen warp
     - a starvation close and a group with its tag in the same cycle
     - The starvation close comes first. The warp closes with the quads it
       held at the start of the cycle, and the group opens a new warp.
   * - The chosen warp
     - a starvation close in cycle t and a group with its tag in cycle t - 1
     - The group is appended, and the warp closes in cycle t with it. If the
       group gives the warp its eighth quad, the warp closes in t - 1 as a
       full warp and no starvation close is made in t.
   * - The choice
     - a starvation close in cycle t and a group in cycle t - 1 that gives an
       older warp its second quad
     - The warp chosen at the start of cycle t - 1 closes. The older warp can
       be chosen at the next starvation close.
   * - An entry
     - a starvation close and a miss while ``OPEN_WARPS`` warps are open
     - The miss takes the entry of the chosen warp as it closes. No warp is
       evicted, and the evictions counter does not count it. Section Warp
       stream of the ECO revision tells the two apart in a stream.
   * - The close port
     - a starvation close and a group with ``tile_end``, or a marker group
     - The starvation close comes first. The group is then handled, and the
       open warps left become leaving and close from the next cycle, oldest
       first.
   * - The close port
     - a starvation close and a leaving warp
     - Never together. No starvation close is made while a warp is leaving.
   * - ``pass_ack``
     - a starvation close and a pass end
     - A starvation close can fall in cycle 2 of a pass end or earlier.
       Between cycle 2 and ``pass_ack`` no warp is open while the HSU waits
       as it must, so none falls there. The warp it closes is not one of the N
       warps of the pass end, and the bound of 7 + N holds. The design gives
       N + 4, and N + 3 only when the last group completes a warp and no
       starvation close is made in cycle 2.
   * - The queue macro
     - a starvation close and the reserved rows
     - A starvation close always meets an empty queue and bypasses the macro.
       It takes no row, and the limit of 48 rows outside a pass window and
       the 16 reserved rows are unchanged. A starvation warp that then waits
       on a stalled link holds an output stage entry like any other warp.
   * - The count
     - a link stall
     - While a warp is offered and not taken, the queue is not empty and the
       count restarts. ``warp{p}_ready`` low with no warp offered has no
       effect.
   * - The count
     - ``gpu_rst_n``
     - The count and the choice are reset with the rest of the pipe, and open
       warps and a queued starvation warp are lost. Counting starts in the
       first cycle out of reset.
   * - The count
     - ``ring_rst_n``
     - No effect.

The counters count as in the base revision. The warps counter includes
starvation warps, a starvation close is not an eviction, and no counter
counts starvation closes.

Warp stream of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The warps of the ECO revision also depend on the cycles in which starvation
closes are made, and so on link stalls, HSU gaps, catch-up and quads with
several tags. Each starvation close falls between two groups. It follows
every group taken before its cycle and precedes the group of its cycle. Given
these starvation points, and for each one whether the bin table took the last
group before it in the cycle just before the close, the procedure of section
Warp stream with one more step gives the stream exactly:

4. At a starvation point, the oldest open warp that holds at least two quads
   closes. When the bin table took the last group before the point in the
   cycle just before the close, the choice counts the quads without that
   group, but the chosen warp still closes with every group appended to it.

Warps still leave in close order, every warp of a transfer leaves before any
warp of a later transfer, every group is in exactly one warp, and
``pass_ack`` keeps its meaning. A run gives the base stream exactly when no
starvation close is made, which holds whenever the queue is never empty for
17 cycles in a row while an open warp holds two quads.

The reference model cannot know the starvation points, because they depend on
cycles. Given the points, it gives the whole stream. You check a stream of the
ECO revision by replaying it against the model's groups. Keep the open warps
in age order and a list of closes owed, and take the warps from the link in
order. For each warp:

1. If a close is owed, the warp must equal the first one owed, which is then
   removed.
2. Otherwise, if the warp equals a candidate in tag, tile, quad count and
   every slot, that warp closes here as a starvation close. The oldest open
   warp that holds at least two quads is a candidate. When the last group
   handled gave an open warp its second quad, the oldest open warp that held
   two quads before that group is a candidate too.
3. Otherwise, handle the next group by steps 1 to 3 of section Warp stream,
   add the warps that it closes to the list owed, and go back to 1. A warp
   that no group can explain is an error.

The replay accepts exactly the streams that the base rules give with some set
of starvation points, each closing one of its candidates. A warp taken in
step 2 is a starvation close for certain, unless the base rules, applied to
the next groups, would close that same warp unchanged as their next close (an
eviction, or the first close of a tile end). Either reading then leaves the
same open warps, so the replay stays correct. The timing tells the two
readings apart:

* A warp that is either a starvation close or an eviction is a starvation
  close when ``warp{p}_valid`` was low in each of the 18 cycles before it is
  offered, but for the two exceptions below. Otherwise it is an eviction, and
  the evictions counter counts it. An eviction in cycle t needs the queue not
  empty in some cycle from t - 16 to t, so a warp ahead of it is offered
  within those 18 cycles. One exception is a warp that gained its second quad
  from the group just before the group that takes its entry. If the bin table
  took these two groups in consecutive cycles, that warp is evicted and
  counted although ``warp{p}_valid`` was low for 18 cycles. Where you do not
  know the group cycles, such a warp leaves the evictions counter uncertain
  by one. A warp evicted while a pass window holds warps in the macro can also
  follow 18 cycles of ``warp{p}_valid`` low. Where you do not know the group
  cycles, it too leaves the evictions counter uncertain by one.
* A warp that is either a starvation close or the first close of a tile end
  that ends a pass makes the replay's N of that pass end one less than the
  design's, or equal to it. Check only the bound of 7 + N for that pass end
  unless you know the group cycles, and then check the cycle of ``pass_ack``
  exactly.

The timing is checked as follows:

* Every certain starvation warp is offered with ``warp{p}_valid`` low in each
  of the 18 cycles before.
* Where you know the cycle in which the bin table takes each group, you can
  predict every starvation close from the rule and check the cycle of each
  warp, which also shows that no close is missing or late. You know it for
  single-tag quads with the scanner keeping pace and the link ready, because
  the group of a beat accepted in cycle a is taken in cycle a + 4 (TRP
  specification, section One pipe), also across pauses of the HSU.
* The rules of section Order and pass acknowledge hold, with N as defined
  there and with the exception above for the first close of a tile end.
