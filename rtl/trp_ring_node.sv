// Register ring node

module trp_ring_node #(
  parameter int OPEN_WARPS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         gpu_in_reset,    // gpu_rst_sync_n as it is, low while gpu_clk logic is in reset
  output logic         request,
  input  logic         acknowledge,
  input  logic [447:0] hold,
  output logic         counter_clear,
  output logic         counter_freeze
);

  localparam logic [1:0] COMMAND_IDLE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  localparam logic [5:0] ADDRESS_IDENTITY = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;

  localparam logic [31:0] IDENTITY = {24'h545250, 8'(OPEN_WARPS)};

  logic        gpu_running;
  logic        gpu_reset_seen;
  logic        acknowledge_seen;

  logic [1:0]  in_control;
  logic [5:0]  in_address;
  logic [3:0]  in_hop;
  logic [1:0]  in_command;
  logic        in_done;

  logic        execute;
  logic        is_read;
  logic        is_write;
  logic        counter_address;
  logic        known_address;
  logic        error;
  logic [31:0] read_data;
  logic [47:0] frame;

  logic [1:0]  control;
  logic [1:0]  control_next;
  logic [1:0]  crossing;
  logic [1:0]  crossing_next;

  logic [447:0] copy;
  logic         copy_stale;
  logic         copy_load;
  logic         request_rise;
  logic [1:0]   quiet_cycles;
  logic [223:0] pipe_copy;
  logic [31:0]  counter_word;

  // Synchronize the gpu_clk side
  // The reset level enters the synchronizer uninverted, so that no gate stands in front of its first stage.
  trp_sync #(
    .WIDTH (1)
  ) u_gpu_reset_sync (
    .clk (clk),
    .d   (gpu_in_reset),
    .q   (gpu_running)
  );

  trp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign gpu_reset_seen = !gpu_running;

  // Split the frame
  assign in_control = ring_in_data[1:0];
  assign in_address = ring_in_data[37:32];
  assign in_hop = ring_in_data[41:38];
  assign in_command = ring_in_data[43:42];
  assign in_done = ring_in_data[44];

  // Decide on execution
  // A node in reset still decrements the hop count, so a frame meant for it leaves not done and no later node takes it.
  assign execute = rst_n && ring_in_valid && (in_hop == 4'd0) && !in_done && (in_command != COMMAND_IDLE);
  assign is_read = in_command == COMMAND_READ;
  assign is_write = in_command == COMMAND_WRITE;

  // Decode the address
  assign counter_address = (in_address[5:4] == 2'b01) && (in_address[2:0] != 3'b111);
  assign known_address = (in_address == ADDRESS_IDENTITY)
                      || (in_address == ADDRESS_CONTROL)
                      || (in_address == ADDRESS_STATUS)
                      || counter_address;
  assign error = !known_address
              || !(is_read || is_write)
              || (is_write && (in_address != ADDRESS_CONTROL));

  // Select a counter word of the copy
  assign pipe_copy = in_address[3] ? copy[447:224] : copy[223:0];

  always_comb begin
    counter_word = pipe_copy[31:0];
    for (int i = 1; i < 7; i++) begin
      if (in_address[2:0] == 3'(i)) begin
        counter_word = pipe_copy[32*i +: 32];
      end
    end
  end

  // Select read data
  // A stale copy reads as zero, so a read before the first refresh after power-up returns no unknown data.
  always_comb begin
    read_data = copy_stale ? 32'd0 : counter_word;
    if (in_address == ADDRESS_IDENTITY) begin
      read_data = IDENTITY;
    end else if (in_address == ADDRESS_CONTROL) begin
      read_data = {30'd0, control};
    end else if (in_address == ADDRESS_STATUS) begin
      read_data = {30'd0, copy_stale, gpu_reset_seen};
    end
  end

  // Build the outgoing frame
  always_comb begin
    frame = ring_in_data;
    frame[41:38] = in_hop - 4'd1;
    if (execute) begin
      frame[44] = 1'b1;
      frame[45] = is_read && counter_address && copy_stale;
      frame[46] = error;
      if (is_read && !error) begin
        frame[31:0] = read_data;
      end
    end
  end

  // Forward every frame one cycle later
  // No reset here, so the ring keeps running for the other engines while this node is in reset.
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= frame;
  end

  // Update the control register
  // Bit 0 is clear and bit 1 freeze.
  assign control_next = !rst_n ? 2'b00 : (execute && is_write && !error) ? in_control : control;

  always_ff @(posedge clk) begin
    control <= control_next;
  end

  // Step the word that crosses into gpu_clk
  // Each bit passes a synchronizer of its own, so the word that crosses changes one bit at an edge,
  // and each step leaves the counters as the old word or the new one holds them. A change of both
  // bits goes through clear alone (00 to 11) or through both set (01 to 10 and 10 to 01), one
  // ring_clk cycle a step. From both set to both clear either bit may fall first, because clear
  // alone and freeze alone both keep the counters at 0.
  always_comb begin
    crossing = {counter_freeze, counter_clear};
    unique case ({crossing, control_next})
      {2'b00, 2'b11}: crossing_next = 2'b01;
      {2'b01, 2'b10},
      {2'b10, 2'b01}: crossing_next = 2'b11;
      default: crossing_next = control_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      counter_freeze <= 1'b0;
    end else begin
      counter_clear <= crossing_next[0];
      counter_freeze <= crossing_next[1];
    end
  end

  // Run the counter handshake
  // The request stays low for three cycles before it rises again. By then an acknowledge still
  // in flight from a request that a reset cut short has fallen and passed the synchronizer.
  assign copy_load = request && acknowledge_seen;
  assign request_rise = !request && !acknowledge_seen && !gpu_reset_seen && (quiet_cycles == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      quiet_cycles <= 2'd0;
      copy_stale <= 1'b1;
    end else begin
      if (gpu_reset_seen || copy_load) begin
        request <= 1'b0;
      end else if (request_rise) begin
        request <= 1'b1;
      end

      if (request) begin
        quiet_cycles <= 2'd0;
      end else if (quiet_cycles != 2'd2) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end

      if (gpu_reset_seen) begin
        copy_stale <= 1'b1;
      end else if (copy_load) begin
        copy_stale <= 1'b0;
      end
    end
  end

  // Copy the held counters
  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy <= hold;
    end
  end

  // Check the hop rule, the crossing word and the handshake order
  assert property (@(posedge clk) !$past(ring_in_valid) || (ring_out_data[41:38] == $past(ring_in_data[41:38]) - 4'd1));
  assert property (@(posedge clk) disable iff (!rst_n) !(request && !$past(request)) || !$past(acknowledge_seen));
  assert property (@(posedge clk) disable iff (!rst_n) ($countones(crossing ^ $past(crossing)) <= 1) || ($past(crossing) == 2'b11));

endmodule
