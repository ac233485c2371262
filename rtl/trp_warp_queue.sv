// Warp queue

module trp_warp_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         close_valid,
  input  logic [255:0] close_data,
  output logic         close_ready,
  input  logic         pass_last_read,
  input  logic         pass_ack,
  output logic         warp_valid,
  output logic [255:0] warp_data,
  input  logic         warp_ready,
  output logic         ev_warp,
  output logic         ev_link_stall
);

  localparam int ROWS = 64;
  localparam int RESERVE = 16;

  // Bits 255:219 of every warp word are zero, so neither the output stage nor the
  // macro read path keeps them.
  localparam int WORD_BITS = 219;

  // Queue state
  // The pointers carry a wrap bit, and the row count is their difference. Keeping no
  // count register leaves the late read choice only on the pointer enables.
  logic [6:0]           write_pointer;
  logic [6:0]           read_pointer;
  logic [6:0]           row_count;
  logic                 read_pending;
  logic                 pass_window;
  logic                 link_ready_last;

  // Output stage
  logic                 head_valid;
  logic                 second_valid;
  logic [WORD_BITS-1:0] head_data;
  logic [WORD_BITS-1:0] second_data;

  // Per-cycle decisions
  logic                 pop;
  logic                 queue_empty;
  logic                 macro_idle;
  logic                 last_row_in_flight;
  logic                 below_limit;
  logic                 room_without_pop;
  logic                 read_expected;
  logic                 bypass_if_ready;
  logic                 bypass_if_stalled;
  logic                 enqueue_if_ready;
  logic                 enqueue_if_stalled;
  logic                 read_if_ready;
  logic                 read_if_stalled;
  logic                 bypass;
  logic                 enqueue;
  logic                 read;
  logic                 incoming_valid;
  logic [WORD_BITS-1:0] incoming_data;
  logic                 head_load;
  logic                 second_load;
  logic [255:0]         read_data;
  logic                 unused_zero_bits;

  assign pop = head_valid & warp_ready;
  assign row_count = write_pointer - read_pointer;
  assign queue_empty = write_pointer == read_pointer;
  assign macro_idle = queue_empty & ~read_pending;
  assign last_row_in_flight = queue_empty & read_pending;

  // Hold RESERVE rows back for the closes of a pass end
  assign below_limit = pass_window ? (row_count < 7'(ROWS)) : (row_count < 7'(ROWS - RESERVE));

  // A read lands one cycle later, so count the warp in flight against the two places.
  // A pop in this cycle always leaves room for it.
  assign room_without_pop = ~second_valid & ~(head_valid & read_pending);

  // Accept a close from registers alone
  // The link's ready arrives too late to reach the bin table in the same cycle. Outside the
  // pass window a read has priority, and whether a pop makes room for it is taken from the
  // link's ready in the previous cycle. A wrong guess costs one port cycle when the link
  // starts or stops.
  // While the last row is in flight a close waits one cycle and then bypasses. Writing it
  // would meet the dequeue priority again and hold enqueue and dequeue at half rate for good.
  assign read_expected = ~queue_empty & (room_without_pop | (head_valid & link_ready_last));
  assign close_ready = macro_idle | (below_limit & (pass_window | (~read_expected & ~last_row_in_flight)));

  // Bypass while the macro holds nothing and the output stage has room, else write
  // Each choice is made for a ready and for a stalled link and then selected, so the
  // link's ready passes one mux on its way to the macro and the counters.
  assign bypass_if_ready = close_valid & macro_idle;
  assign bypass_if_stalled = close_valid & macro_idle & ~second_valid;
  assign enqueue_if_ready = close_valid & close_ready & ~bypass_if_ready;
  assign enqueue_if_stalled = close_valid & close_ready & ~bypass_if_stalled;
  assign read_if_ready = ~queue_empty & (head_valid | room_without_pop) & ~enqueue_if_ready;
  assign read_if_stalled = ~queue_empty & room_without_pop & ~enqueue_if_stalled;

  assign bypass = warp_ready ? bypass_if_ready : bypass_if_stalled;
  assign enqueue = warp_ready ? enqueue_if_ready : enqueue_if_stalled;
  assign read = warp_ready ? read_if_ready : read_if_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_pending <= read;
    end
  end

  // Open the pass window at the last read of a pass and close it at its acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_window <= 1'b0;
    end else begin
      pass_window <= pass_last_read | (pass_window & ~pass_ack);
    end
  end

  // Queue store
  trp_sram_64x256 u_ram (
    .clk          (clk),
    .chip_enable  (enqueue | read),
    .write_enable (enqueue),
    .address      (read ? read_pointer[5:0] : write_pointer[5:0]),
    .write_data   ({{(256 - WORD_BITS){1'b0}}, close_data[WORD_BITS-1:0]}),
    .read_data    (read_data)
  );

  // Take read data only in the cycle after a read
  assign incoming_valid = bypass | read_pending;
  assign incoming_data = read_pending ? read_data[WORD_BITS-1:0] : close_data[WORD_BITS-1:0];

  // Advance the output stage
  assign head_load = (second_valid & pop) | (incoming_valid & (~head_valid | (pop & ~second_valid)));
  assign second_load = incoming_valid & head_valid & (second_valid | ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | second_valid | incoming_valid;
      second_valid <= (second_valid & ~pop) | second_load;
    end
  end

  logic head_clk;
  logic second_clk;

  trp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  trp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : incoming_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= incoming_data;
  end

  assign unused_zero_bits = ^{close_data[255:WORD_BITS], read_data[255:WORD_BITS]};

  assign warp_valid = head_valid;
  assign warp_data = {{(256 - WORD_BITS){1'b0}}, head_data};

  // Register the link state and the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready_last <= 1'b0;
      ev_warp <= 1'b0;
      ev_link_stall <= 1'b0;
    end else begin
      link_ready_last <= warp_ready;
      ev_warp <= pop;
      ev_link_stall <= head_valid & ~warp_ready;
    end
  end

  // Check the port, the row count and the output stage
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && read));
      assert (!enqueue || row_count < 7'(ROWS));
      assert (!read || !queue_empty);
      assert (!bypass || macro_idle);
      assert (!(incoming_valid && second_valid && !pop));
      assert (!(bypass && read_pending));
    end
  end

endmodule
