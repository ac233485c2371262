// Tag scanner

module trp_scanner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic              write_buffer,
  input  logic [7:0]        write_row,
  input  logic [191:0]      write_data,
  input  logic [11:0]       write_tile,
  input  logic              write_pass_end,
  input  logic [1:0]        buffer_loaded,
  input  logic [1:0]        buffer_filled,
  input  logic [1:0][11:0]  buffer_tile,
  input  logic [1:0]        buffer_pass_end,
  output logic              scan_release,
  output logic              scan_release_buffer,
  output logic              next_scan_buffer,
  output logic [7:0]        next_scan_row,
  output logic              next_scan_credit,
  output logic              scan_credit_soon,
  output logic              read_enable,
  output logic              read_buffer,
  output logic [7:0]        read_row,
  input  logic [1:0][191:0] read_data,
  output logic              grp_valid,
  input  logic              grp_ready,
  output logic [10:0]       grp_tag,
  output logic [15:0]       grp_coverage,
  output logic [7:0]        grp_position,
  output logic [11:0]       grp_tile,
  output logic              grp_tile_end,
  output logic              grp_pass_end,
  output logic              grp_marker,
  output logic              pass_last_read
);

  typedef struct packed {
    logic              last;
    logic              no_leader;
    logic              one_left;
    logic              two_left;
    logic [15:0]       leader;
  } quad_control_t;

  typedef struct packed {
    logic              pass_end;
    logic [11:0]       tile;
    logic [7:0]        row;
    logic [15:0][10:0] tags;
    logic [15:0][15:0] coverage;
  } quad_data_t;

  typedef struct packed {
    logic        marker;
    logic        pass_end;
    logic        tile_end;
    logic [11:0] tile;
    logic [7:0]  position;
    logic [15:0] coverage;
    logic [10:0] tag;
  } group_t;

  localparam int CONTROL_WIDTH = 4 + 16;
  localparam int DATA_WIDTH = 1 + 12 + 8 + 16 * 11 + 16 * 16;

  // Count set bits, saturating at three
  function automatic logic [1:0] add_saturated(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [1:0] count_saturated(input logic [15:0] mask);
    logic [7:0][1:0] pairs;
    logic [3:0][1:0] quads;
    logic [1:0][1:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {mask[2 * i] & mask[2 * i + 1], mask[2 * i] ^ mask[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = add_saturated(pairs[2 * i], pairs[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = add_saturated(quads[2 * i], quads[2 * i + 1]);
    end
    return add_saturated(octets[0], octets[1]);
  endfunction

  // S0 read sequencer
  logic              scan_buffer;
  logic [7:0]        scan_row;
  logic [2:0]        pending;
  logic [2:0]        pending_next;
  logic              credit;
  logic              fill_here;
  logic              row_written;
  logic              through;
  logic              deliver;
  logic              read_pending;
  logic              read_pending_buffer;
  logic [7:0]        read_pending_row;
  logic [11:0]       read_pending_tile;
  logic              read_pending_pass_end;

  // S1 read register
  logic              s1_clk;
  logic              s1_load;
  logic              s1_valid;
  logic [191:0]      s1_tags;
  logic [7:0]        s1_row;
  logic [11:0]       s1_tile;
  logic              s1_pass_end;
  logic [191:0]      s1_tags_next;
  logic [7:0]        s1_row_next;
  logic [11:0]       s1_tile_next;
  logic              s1_pass_end_next;

  // S2 tag grouping
  logic [15:0]       sample_valid;
  logic [15:0][10:0] sample_tag;
  logic [15:0][15:0] equal;
  logic [15:0]       leader;
  quad_control_t     s2_control;
  quad_data_t        s2_data;

  // S3 splitter
  quad_control_t     head_control;
  quad_data_t        head;
  quad_control_t     head_update;
  logic              head_valid;
  logic [2:0]        fifo_occupancy;
  logic [15:0]       remaining;
  logic [15:0]       pick;
  logic [15:0]       rest;
  logic [15:0]       lower;
  logic [1:0]        leader_count;
  logic [1:0]        rest_count;
  logic              has_leader;
  logic              last_pick;
  logic              needs_slot;
  logic              space;
  logic              emit;
  logic              pop;
  logic              pop_soon;
  logic              pop_after_drain;
  logic [15:0][10:0] head_tags;
  logic [15:0][15:0] head_coverage;
  logic [10:0]       picked_tag;
  logic [15:0]       picked_coverage;
  group_t            new_group;

  // Group output stage
  logic              out_valid;
  logic              out_free;
  logic              out_load;
  logic              out_clk;
  logic              skid_load;
  logic              skid_clk;
  group_t            out_group;
  logic              skid_valid;
  group_t            skid_group;

  // Deliver rows in order
  // A row comes from the input register in the cycle it is written, or from the macro once
  // written. Write-through is barred in the cycle after a read, because both would load S1 at
  // one edge.
  assign credit = pending != 3'd4;
  assign fill_here = write_enable & (write_buffer == scan_buffer);
  assign row_written = buffer_loaded[scan_buffer] & (buffer_filled[scan_buffer] | (scan_row < write_row));
  assign through = fill_here & (write_row == scan_row) & credit & !read_pending;
  assign read_enable = row_written & !fill_here & credit;
  assign read_buffer = scan_buffer;
  assign read_row = scan_row;
  assign deliver = through | read_enable;

  assign scan_release = deliver & (scan_row == 8'd255);
  assign scan_release_buffer = scan_buffer;
  assign next_scan_buffer = scan_buffer ^ scan_release;
  assign next_scan_row = scan_row + {7'd0, deliver};

  // Count credit
  // Pending counts quads from delivery until the splitter pops them: the read in flight, S1
  // and the FIFO. The next-cycle credit and the hint that the splitter is about to pop feed
  // the transfer port's ready register, so the next credit is decoded from the current count
  // and the late pop passes few gates.
  assign pending_next = pending + {2'd0, deliver} - {2'd0, pop};
  assign next_scan_credit = (pending < 3'd3) | ((pending == 3'd3) & (!deliver | pop)) | ((pending == 3'd4) & pop);
  assign scan_credit_soon = next_scan_credit | pop_soon | (pop_after_drain & grp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_buffer <= 1'b0;
      scan_row <= 8'd0;
      pending <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      scan_buffer <= next_scan_buffer;
      scan_row <= next_scan_row;
      pending <= pending_next;
      read_pending <= read_enable;
    end
  end

  // Remember the read in flight
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_pending_buffer <= scan_buffer;
      read_pending_row <= scan_row;
      read_pending_tile <= buffer_tile[scan_buffer];
      read_pending_pass_end <= buffer_pass_end[scan_buffer];
    end
  end

  // Select the S1 source
  // Only the 3:1 select sits behind the macro output.
  assign s1_load = through | read_pending;
  assign s1_tags_next = read_pending ? read_data[read_pending_buffer] : write_data;
  assign s1_row_next = read_pending ? read_pending_row : scan_row;
  assign s1_tile_next = read_pending ? read_pending_tile : ((scan_row == 8'd0) ? write_tile : buffer_tile[scan_buffer]);
  assign s1_pass_end_next = read_pending ? read_pending_pass_end : write_pass_end;

  trp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tags <= s1_tags_next;
    s1_row <= s1_row_next;
    s1_tile <= s1_tile_next;
    s1_pass_end <= s1_pass_end_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      pass_last_read <= 1'b0;
    end else begin
      s1_valid <= s1_load;
      pass_last_read <= s1_load & (s1_row_next == 8'd255) & s1_pass_end_next;
    end
  end

  // Compare every sample pair
  for (genvar i = 0; i < 16; i++) begin : gen_sample
    assign sample_valid[i] = s1_tags[12 * i + 11];
    assign sample_tag[i] = s1_tags[12 * i +: 11];
  end

  for (genvar i = 0; i < 16; i++) begin : gen_row
    for (genvar j = 0; j < 16; j++) begin : gen_column
      if (i == j) begin : gen_self
        assign equal[i][j] = sample_valid[i];
      end else if (i < j) begin : gen_pair
        assign equal[i][j] = sample_valid[i] & sample_valid[j] & (sample_tag[i] == sample_tag[j]);
      end else begin : gen_mirror
        assign equal[i][j] = equal[j][i];
      end
    end
  end

  // Mark leaders
  assign leader[0] = sample_valid[0];
  for (genvar i = 1; i < 16; i++) begin : gen_leader
    assign leader[i] = sample_valid[i] & !(|equal[i][i-1:0]);
  end

  // Write the quad FIFO
  assign leader_count = count_saturated(leader);
  assign s2_control.last = s1_row == 8'd255;
  assign s2_control.no_leader = leader_count == 2'd0;
  assign s2_control.one_left = leader_count <= 2'd1;
  assign s2_control.two_left = leader_count != 2'd3;
  assign s2_control.leader = leader;
  assign s2_data.pass_end = s1_pass_end;
  assign s2_data.tile = s1_tile;
  assign s2_data.row = s1_row;
  assign s2_data.tags = sample_tag;
  assign s2_data.coverage = equal;

  trp_quad_fifo #(
    .CONTROL_WIDTH (CONTROL_WIDTH),
    .DATA_WIDTH    (DATA_WIDTH)
  ) u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (s1_valid),
    .push_control   (s2_control),
    .push_data      (s2_data),
    .pop            (pop),
    .update         (emit & !pop),
    .update_control (head_update),
    .not_empty      (head_valid),
    .occupancy      (fifo_occupancy),
    .head_control   (head_control),
    .head_data      (head)
  );

  // Pick the lowest leader left
  // Taken leaders are cleared in the head entry itself.
  assign remaining = head_control.leader;
  assign lower[0] = 1'b0;
  for (genvar i = 1; i < 16; i++) begin : gen_lower
    assign lower[i] = |remaining[i-1:0];
  end
  assign pick = remaining & ~lower;
  assign rest = remaining & lower;
  assign has_leader = !head_control.no_leader;
  assign last_pick = head_control.one_left;

  // Decide emit and pop
  // A quad without a leader pops without a group, except the last quad, which sends a marker.
  // The splitter advances only on registered space, never on grp_ready.
  assign needs_slot = has_leader | head_control.last;
  assign space = !skid_valid;
  assign emit = head_valid & needs_slot & space;
  assign pop = head_valid & last_pick & (space | !needs_slot);

  // Hint a pop in the next cycle
  // A full skid that drains into the group register in this cycle, which only the late grp_ready
  // tells, gives the splitter space in the next one, where a head with one leader left pops.
  assign pop_soon = head_valid & space & head_control.two_left;
  assign pop_after_drain = head_valid & skid_valid & needs_slot & head_control.one_left;

  // Clear the picked leader
  // The count flags of the remaining leaders shift down by one, so the pop decision always
  // comes straight from registers.
  assign rest_count = count_saturated(rest);
  assign head_update.last = head_control.last;
  assign head_update.no_leader = head_control.one_left;
  assign head_update.one_left = head_control.two_left;
  assign head_update.two_left = rest_count != 2'd3;
  assign head_update.leader = rest;

  // Build the group
  assign head_tags = head.tags;
  assign head_coverage = head.coverage;

  always_comb begin
    picked_tag = 11'd0;
    picked_coverage = 16'd0;
    for (int i = 0; i < 16; i++) begin
      picked_tag = picked_tag | (head_tags[i] & {11{pick[i]}});
      picked_coverage = picked_coverage | (head_coverage[i] & {16{pick[i]}});
    end
  end

  assign new_group.marker = !has_leader;
  assign new_group.pass_end = head_control.last & last_pick & head.pass_end;
  assign new_group.tile_end = head_control.last & last_pick;
  assign new_group.tile = head.tile;
  assign new_group.position = head.row;
  assign new_group.coverage = picked_coverage;
  assign new_group.tag = picked_tag;

  // Register the group with a skid entry
  assign out_free = !out_valid | grp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | emit;
    end
  end

  // Gate the group and skid registers
  // The late grp_ready reaches only the group register's gate enable and the valid bits.
  // The skid loads on every emit behind a full group register, before grp_ready is known.
  assign out_load = out_free & (skid_valid | emit);
  assign skid_load = out_valid & emit;

  trp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  trp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_group <= skid_valid ? skid_group : new_group;
  end

  always_ff @(posedge skid_clk) begin
    skid_group <= new_group;
  end

  assign grp_valid = out_valid;
  assign grp_tag = out_group.tag;
  assign grp_coverage = out_group.coverage;
  assign grp_position = out_group.position;
  assign grp_tile = out_group.tile;
  assign grp_tile_end = out_group.tile_end;
  assign grp_pass_end = out_group.pass_end;
  assign grp_marker = out_group.marker;

  // Check the pipeline
  one_s1_load: assert property (@(posedge clk) disable iff (!rst_n) !(through & read_pending));
  credit_matches: assert property (@(posedge clk) disable iff (!rst_n) pending == fifo_occupancy + {2'd0, s1_valid} + {2'd0, read_pending});
  skid_free_on_emit: assert property (@(posedge clk) disable iff (!rst_n) !emit | !skid_valid);
  head_flags_match: assert property (@(posedge clk) disable iff (!rst_n) !head_valid | ({head_control.no_leader, head_control.one_left, head_control.two_left} == {count_saturated(remaining) == 2'd0, count_saturated(remaining) <= 2'd1, count_saturated(remaining) != 2'd3}));
  read_written_row: assert property (@(posedge clk) disable iff (!rst_n) !read_enable | (buffer_loaded[scan_buffer] & !fill_here));

endmodule
