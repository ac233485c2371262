// Transfer port

module trp_xfer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             xfer_valid,
  input  logic             xfer_first,
  input  logic [191:0]     xfer_tags,
  input  logic [11:0]      xfer_tile,
  input  logic             xfer_pass_end,
  output logic             xfer_ready,
  output logic             write_enable,
  output logic             write_buffer,
  output logic [7:0]       write_row,
  output logic [191:0]     write_data,
  output logic [11:0]      write_tile,
  output logic             write_pass_end,
  output logic [1:0]       buffer_loaded,
  output logic [1:0]       buffer_filled,
  output logic [1:0][11:0] buffer_tile,
  output logic [1:0]       buffer_pass_end,
  input  logic             scan_release,
  input  logic             scan_release_buffer,
  input  logic             next_scan_buffer,
  input  logic [7:0]       next_scan_row,
  input  logic             next_scan_credit,
  input  logic             scan_credit_soon,
  output logic             ev_quad,
  output logic             ev_tile
);

  logic         ready_q;
  logic         input_clk;
  logic         input_valid;
  logic         input_first;
  logic [191:0] input_tags;
  logic [11:0]  input_tile;
  logic         input_pass_end;

  logic         expect_first;
  logic [7:0]   row_count;
  logic         fill_buffer;
  logic [1:0]   loaded;
  logic [1:0]   filled;

  logic         write_first;
  logic         write_last;
  logic         expect_first_next;
  logic [7:0]   row_count_next;
  logic         fill_buffer_next;
  logic [1:0]   loaded_next;
  logic [1:0]   filled_next;

  logic         transfer_boundary;
  logic         target_buffer;
  logic         scan_leaves_target;
  logic         target_free;
  logic         scan_in_fill;
  logic         scan_level;
  logic         scan_behind;
  logic         scan_entering;
  logic         scan_stalls;
  logic         catch_up;
  logic         ready_next;

  // Capture the beat
  // The input register loads in every cycle with ready high, so its gate enable is a register.
  trp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_first <= xfer_first;
    input_tags <= xfer_tags;
    input_tile <= xfer_tile;
    input_pass_end <= xfer_pass_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xfer_valid & ready_q;
    end
  end

  // Frame the held beat
  // Row count equals the number of rows already written, so it is also the write row.
  assign write_enable = input_valid & (input_first | !expect_first);
  assign write_first = write_enable & expect_first;
  assign write_last = write_enable & (row_count == 8'd255);
  assign write_buffer = fill_buffer;
  assign write_row = row_count;
  assign write_data = input_tags;
  assign write_tile = input_tile;
  assign write_pass_end = input_pass_end;

  assign expect_first_next = write_last | (expect_first & !write_enable);
  assign row_count_next = row_count + {7'd0, write_enable};
  assign fill_buffer_next = fill_buffer ^ write_last;

  // Track buffer ownership
  for (genvar b = 0; b < 2; b++) begin : gen_buffer_state
    assign loaded_next[b] = (loaded[b] & !(scan_release & (scan_release_buffer == 1'(b)))) | (write_first & (fill_buffer == 1'(b)));
    assign filled_next[b] = (filled[b] & !(write_first & (fill_buffer == 1'(b)))) | (write_last & (fill_buffer == 1'(b)));
  end

  // Check the buffer for the beat after this one
  // That beat is written two cycles from now. It can start a transfer when this cycle's beat
  // may complete one or when a first beat is awaited, so its buffer must be free by then,
  // which includes a scanner that reads the buffer's last row in the next cycle.
  assign transfer_boundary = expect_first_next | (row_count_next == 8'd255);
  assign target_buffer = fill_buffer_next ^ !expect_first_next;
  assign scan_leaves_target = (next_scan_buffer == target_buffer) & (next_scan_row == 8'd255) & next_scan_credit & filled_next[target_buffer];
  assign target_free = !loaded_next[target_buffer] | scan_leaves_target;

  // Hold the writer while the scanner catches up
  // A scanner behind the writer in the buffer being filled reads only in cycles without a
  // write. Ready stays low while it is behind, is about to enter that buffer or to miss the
  // next beat for lack of credit, and has credit now or one cycle later. Ready rises with
  // the last read, so the next beat comes one idle cycle later and is taken by write-through.
  assign scan_in_fill = next_scan_buffer == fill_buffer_next;
  assign scan_level = scan_in_fill & (next_scan_row == row_count_next);
  assign scan_behind = scan_in_fill & !scan_level & !expect_first_next;
  assign scan_entering = !scan_in_fill & (next_scan_row == 8'd255);
  assign scan_stalls = scan_level & !next_scan_credit & ready_q;
  assign catch_up = (scan_behind | scan_entering | scan_stalls) & scan_credit_soon;

  assign ready_next = (!transfer_boundary | target_free) & !catch_up;

  // Update the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      expect_first <= 1'b1;
      row_count <= 8'd0;
      fill_buffer <= 1'b0;
      loaded <= 2'b00;
      filled <= 2'b00;
      ev_quad <= 1'b0;
      ev_tile <= 1'b0;
    end else begin
      ready_q <= ready_next;
      expect_first <= expect_first_next;
      row_count <= row_count_next;
      fill_buffer <= fill_buffer_next;
      loaded <= loaded_next;
      filled <= filled_next;
      ev_quad <= write_enable;
      ev_tile <= write_last;
    end
  end

  // Keep tile and pass end per buffer
  always_ff @(posedge clk) begin
    if (write_first) begin
      buffer_tile[fill_buffer] <= input_tile;
    end
    if (write_last) begin
      buffer_pass_end[fill_buffer] <= input_pass_end;
    end
  end

  assign xfer_ready = ready_q;
  assign buffer_loaded = loaded;
  assign buffer_filled = filled;

  // Check buffer ownership
  start_in_free_buffer: assert property (@(posedge clk) disable iff (!rst_n) !write_first | !loaded[fill_buffer]);
  write_in_own_buffer: assert property (@(posedge clk) disable iff (!rst_n) !(write_enable & !expect_first) | (loaded[fill_buffer] & !filled[fill_buffer]));
  release_loaded_buffer: assert property (@(posedge clk) disable iff (!rst_n) !scan_release | loaded[scan_release_buffer]);

endmodule
