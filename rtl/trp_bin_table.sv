// Bin table

module trp_bin_table #(
  parameter int OPEN_WARPS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [10:0]  grp_tag,
  input  logic [15:0]  grp_coverage,
  input  logic [7:0]   grp_position,
  input  logic [11:0]  grp_tile,
  input  logic         grp_tile_end,
  input  logic         grp_pass_end,
  input  logic         grp_marker,
  output logic         close_valid,
  output logic [255:0] close_data,
  input  logic         close_ready,
  output logic         pass_ack,
  output logic         ev_group,
  output logic         ev_evict
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 24;
  localparam int WORD_BITS = 219;
  localparam int PAIRS = OPEN_WARPS * (OPEN_WARPS - 1) / 2;

  // Age bit of the entry pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * OPEN_WARPS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Entry state
  logic [OPEN_WARPS-1:0] entry_live;
  logic [OPEN_WARPS-1:0] entry_leaving;
  logic [SLOTS-1:0]      entry_fill [OPEN_WARPS];
  logic [10:0]           entry_tag [OPEN_WARPS];
  logic [11:0]           entry_tile [OPEN_WARPS];
  logic [SLOT_BITS-1:0]  slot_data [OPEN_WARPS][SLOTS];
  logic [PAIRS-1:0]      age_order;

  // Close port state
  logic                  pass_pending;
  logic [WORD_BITS-1:0]  close_word;

  // Per-cycle decisions
  logic [OPEN_WARPS-1:0] older [OPEN_WARPS];
  logic [OPEN_WARPS-1:0] entry_free;
  logic [OPEN_WARPS-1:0] free_first;
  logic [OPEN_WARPS-1:0] oldest_live;
  logic [OPEN_WARPS-1:0] oldest_leaving;
  logic [OPEN_WARPS-1:0] victim;
  logic [OPEN_WARPS-1:0] tag_equal;
  logic [OPEN_WARPS-1:0] match;
  logic [OPEN_WARPS-1:0] fill_seven;
  logic [OPEN_WARPS-1:0] allocate;
  logic [OPEN_WARPS-1:0] complete;
  logic [OPEN_WARPS-1:0] complete_close;
  logic [OPEN_WARPS-1:0] complete_wait;
  logic [OPEN_WARPS-1:0] drain;
  logic [OPEN_WARPS-1:0] after_live;
  logic [OPEN_WARPS-1:0] after_leaving;
  logic [OPEN_WARPS-1:0] youngest;
  logic [OPEN_WARPS-1:0] close_select;
  logic [OPEN_WARPS-1:0] closing;
  logic [SLOTS-1:0]      slot_write [OPEN_WARPS];
  logic [SLOTS-1:0]      slot_pick [OPEN_WARPS];
  logic [3:0]            entry_count [OPEN_WARPS];
  logic                  free_any;
  logic                  live_any;
  logic                  leaving_any;
  logic                  group_data;
  logic                  hit;
  logic                  port_free;
  logic                  stall_risk;
  logic                  allocate_ok;
  logic                  close_now_ok;
  logic                  accept;
  logic                  tile_end;
  logic                  pass_end;
  logic                  evict;
  logic                  close_leaving;
  logic                  close_complete;
  logic                  complete_select;
  logic                  close_load;
  logic                  pass_done;

  // Expand the stored triangle into the age matrix
  always_comb begin
    for (int row = 0; row < OPEN_WARPS; row++) begin
      for (int column = 0; column < OPEN_WARPS; column++) begin
        if (row < column) begin
          older[row][column] = age_order[pair_index(row, column)];
        end else if (row > column) begin
          older[row][column] = ~age_order[pair_index(column, row)];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  // Classify entries and find the oldest of each class
  always_comb begin
    entry_free = ~(entry_live | entry_leaving);
    free_any = |entry_free;
    live_any = |entry_live;
    leaving_any = |entry_leaving;
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      oldest_live[entry] = entry_live[entry];
      oldest_leaving[entry] = entry_leaving[entry];
      for (int other = 0; other < OPEN_WARPS; other++) begin
        if (older[other][entry] && entry_live[other]) begin
          oldest_live[entry] = 1'b0;
        end
        if (older[other][entry] && entry_leaving[other]) begin
          oldest_leaving[entry] = 1'b0;
        end
      end
    end
  end

  // Pick the lowest free entry
  always_comb begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      free_first[entry] = entry_free[entry];
      for (int lower = 0; lower < OPEN_WARPS; lower++) begin
        if (lower < entry && entry_free[lower]) begin
          free_first[entry] = 1'b0;
        end
      end
    end
  end

  // Choose the entry that a miss takes
  always_comb begin
    if (free_any) begin
      victim = free_first;
    end else if (leaving_any) begin
      victim = oldest_leaving;
    end else begin
      victim = oldest_live;
    end
  end

  // Match the group tag against live entries
  always_comb begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      tag_equal[entry] = entry_tag[entry] == grp_tag;
      fill_seven[entry] = entry_fill[entry][SLOTS-2];
    end
  end

  assign group_data = grp_valid & ~grp_marker;
  assign match = entry_live & tag_equal & {OPEN_WARPS{group_data}};
  assign hit = |(entry_live & tag_equal);

  // Stall only a miss that needs the busy close port
  assign port_free = ~close_valid | close_ready;
  assign stall_risk = ~grp_marker & ~free_any & ~port_free;
  assign grp_ready = ~stall_risk | hit;

  assign accept = grp_valid & grp_ready;
  assign tile_end = accept & grp_tile_end;
  assign pass_end = accept & grp_pass_end;

  // Decide hit, allocation and completion
  assign allocate_ok = group_data & (free_any | port_free);
  assign allocate = victim & {OPEN_WARPS{allocate_ok & ~hit}};
  assign close_now_ok = ~leaving_any & port_free;
  assign complete = match & fill_seven;
  assign complete_close = complete & {OPEN_WARPS{close_now_ok}};
  assign complete_wait = complete & {OPEN_WARPS{~close_now_ok}};
  assign evict = group_data & ~hit & ~free_any & ~leaving_any & port_free;

  // Close select
  // A leaving entry always goes first. Without one, the port serves either the entry that
  // completes at this group or the oldest live entry that a miss evicts.
  assign close_leaving = leaving_any & port_free;
  assign close_complete = |complete_close;
  assign close_load = close_leaving | close_complete | evict;
  assign drain = oldest_leaving & {OPEN_WARPS{close_leaving}};

  always_comb begin
    if (leaving_any) begin
      close_select = oldest_leaving;
    end else if (hit) begin
      close_select = match;
    end else begin
      close_select = oldest_live;
    end
  end

  assign closing = drain | complete_close | (oldest_live & {OPEN_WARPS{evict}});

  // Update entry classes
  assign after_live = (entry_live & ~complete) | allocate;
  assign after_leaving = (entry_leaving & ~allocate) | complete_wait;
  assign youngest = allocate | complete_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
      entry_leaving <= '0;
    end else begin
      entry_live <= after_live & {OPEN_WARPS{~tile_end}};
      entry_leaving <= (after_leaving & ~drain) | (after_live & {OPEN_WARPS{tile_end}});
    end
  end

  // Update the age order
  // Tile end moves every live entry behind the leaving ones and keeps both orders.
  // Otherwise an allocated or completed entry becomes the youngest.
  always_ff @(posedge clk) begin
    for (int first = 0; first < OPEN_WARPS; first++) begin
      for (int second = 0; second < OPEN_WARPS; second++) begin
        if (first < second) begin
          if (tile_end && after_leaving[first] && after_live[second]) begin
            age_order[pair_index(first, second)] <= 1'b1;
          end else if (tile_end && after_live[first] && after_leaving[second]) begin
            age_order[pair_index(first, second)] <= 1'b0;
          end else if (youngest[second]) begin
            age_order[pair_index(first, second)] <= 1'b1;
          end else if (youngest[first]) begin
            age_order[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // Advance the fill mask
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      if (allocate[entry]) begin
        entry_fill[entry] <= SLOTS'(1);
      end else if (match[entry]) begin
        entry_fill[entry] <= {entry_fill[entry][SLOTS-2:0], 1'b1};
      end
    end
  end

  // Decode slot write enables
  always_comb begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      slot_write[entry][0] = allocate[entry];
      for (int slot = 1; slot < SLOTS; slot++) begin
        slot_write[entry][slot] = match[entry] & entry_fill[entry][slot-1] & ~entry_fill[entry][slot];
      end
    end
  end

  // Entry storage, written from the group register through gated clocks
  for (genvar entry = 0; entry < OPEN_WARPS; entry++) begin : g_entry
    logic        entry_clk;
    logic [10:0] tag_q;
    logic [11:0] tile_q;

    trp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= grp_tag;
      tile_q <= grp_tile;
    end

    assign entry_tag[entry] = tag_q;
    assign entry_tile[entry] = tile_q;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                 slot_clk;
      logic [SLOT_BITS-1:0] slot_q;

      trp_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[entry][slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= {grp_coverage, grp_position};
      end

      assign slot_data[entry][slot] = slot_q;
    end
  end

  // Convert each fill mask to a quad count
  always_comb begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      entry_count[entry][3] = entry_fill[entry][7];
      entry_count[entry][2] = entry_fill[entry][3] & ~entry_fill[entry][7];
      entry_count[entry][1] = (entry_fill[entry][1] & ~entry_fill[entry][3]) | (entry_fill[entry][5] & ~entry_fill[entry][7]);
      entry_count[entry][0] = (entry_fill[entry][0] & ~entry_fill[entry][1]) | (entry_fill[entry][2] & ~entry_fill[entry][3]) | (entry_fill[entry][4] & ~entry_fill[entry][5]) | (entry_fill[entry][6] & ~entry_fill[entry][7]);
    end
  end

  // Assemble the closing warp word
  // Slots at or above the count are masked through the slot pick, so they read as zero.
  // A warp completed by this group takes its eighth slot straight from the group register.
  // That choice leaves out the port state, which arrives late from the link, because the
  // word is loaded only when the port is free.
  assign complete_select = |complete & ~leaving_any;

  always_comb begin
    close_word = '0;
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      slot_pick[entry] = entry_fill[entry] & {SLOTS{close_select[entry]}};
      for (int slot = 0; slot < SLOTS; slot++) begin
        close_word[slot*SLOT_BITS +: SLOT_BITS] = close_word[slot*SLOT_BITS +: SLOT_BITS] | (slot_data[entry][slot] & {SLOT_BITS{slot_pick[entry][slot]}});
      end
      close_word[202:192] = close_word[202:192] | (entry_tag[entry] & {11{close_select[entry]}});
      close_word[206:203] = close_word[206:203] | (entry_count[entry] & {4{close_select[entry]}});
      close_word[218:207] = close_word[218:207] | (entry_tile[entry] & {12{close_select[entry]}});
    end
    if (complete_select) begin
      close_word[(SLOTS-1)*SLOT_BITS +: SLOT_BITS] = {grp_coverage, grp_position};
      close_word[206:203] = 4'd8;
    end
  end

  // Close register
  logic close_clk;

  trp_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_data[WORD_BITS-1:0] <= close_word;
  end

  assign close_data[255:WORD_BITS] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_load | (close_valid & ~close_ready);
    end
  end

  // Track the pass end
  assign pass_done = pass_pending & ~leaving_any & port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_ack <= 1'b0;
    end else begin
      pass_pending <= pass_end | (pass_pending & ~pass_done);
      pass_ack <= pass_done;
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_group <= 1'b0;
      ev_evict <= 1'b0;
    end else begin
      ev_group <= accept & ~grp_marker;
      ev_evict <= evict;
    end
  end

  // Check the age order and the close port
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!leaving_any || (oldest_leaving & (oldest_leaving - 1'b1)) == '0);
      assert (!leaving_any || oldest_leaving != '0);
      assert (!live_any || (oldest_live & (oldest_live - 1'b1)) == '0);
      assert (!live_any || oldest_live != '0);
      assert ((closing & (closing - 1'b1)) == '0);
      assert ((match & (match - 1'b1)) == '0);
      assert (!close_load || port_free);
    end
  end

  // Check the close order
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((closing & ~entry_leaving) == '0 || !leaving_any);
      assert ((closing & entry_leaving & ~oldest_leaving) == '0);
    end
  end

endmodule
