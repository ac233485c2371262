// Counter link, gpu_clk side

module trp_counter_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  output logic         acknowledge,
  input  logic [447:0] counters,
  output logic [447:0] hold
);

  logic request_seen;
  logic armed;
  logic load;

  // Synchronize the request
  trp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Answer only a request that was seen low after reset, so that a request raised before the
  // reset never gets a snapshot of counters that the reset cleared.
  assign load = rst_n && armed && request_seen && !acknowledge;

  // Arm and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (load) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the snapshot
  always_ff @(posedge clk) begin
    if (load) begin
      hold <= counters;
    end
  end

  // Keep hold still while the ring side may sample it
  assert property (@(posedge clk) disable iff (!rst_n) !(acknowledge && $past(acknowledge)) || (hold == $past(hold)));

endmodule
