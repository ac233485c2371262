// TRP tile engine back end

module trp #(
  parameter int OPEN_WARPS = 10
) (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         xfer0_valid,
  input  logic         xfer0_first,
  input  logic [191:0] xfer0_tags,
  input  logic [11:0]  xfer0_tile,
  input  logic         xfer0_pass_end,
  output logic         xfer0_ready,
  output logic         xfer0_pass_ack,

  input  logic         xfer1_valid,
  input  logic         xfer1_first,
  input  logic [191:0] xfer1_tags,
  input  logic [11:0]  xfer1_tile,
  input  logic         xfer1_pass_end,
  output logic         xfer1_ready,
  output logic         xfer1_pass_ack,

  output logic         warp0_valid,
  output logic [255:0] warp0_data,
  input  logic         warp0_ready,

  output logic         warp1_valid,
  output logic [255:0] warp1_data,
  input  logic         warp1_ready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains stitched in the layout read scan_in.
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         gpu_rst_sync_n;
  logic         ring_rst_sync_n;

  logic         ring_counter_clear;
  logic         ring_counter_freeze;
  logic         counter_clear;
  logic         counter_freeze;

  logic [223:0] pipe0_counters;
  logic [223:0] pipe1_counters;
  logic         counter_request;
  logic         counter_acknowledge;
  logic [447:0] counter_hold;

  // Synchronize the resets
  trp_reset_sync u_gpu_reset (
    .clk        (gpu_clk),
    .rst_n      (gpu_rst_n),
    .rst_sync_n (gpu_rst_sync_n)
  );

  // The ring reset asserts synchronously too, because it decides whether the unreset
  // forwarding register takes an executed frame or passes it on.
  trp_sync #(
    .WIDTH (1)
  ) u_ring_reset (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // Bring the control word into gpu_clk
  // The ring node changes the word that crosses one bit at a ring_clk edge, so each bit crosses alone.
  trp_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (gpu_clk),
    .d   ({ring_counter_freeze, ring_counter_clear}),
    .q   ({counter_freeze, counter_clear})
  );

  // Pipes
  trp_pipe #(
    .OPEN_WARPS (OPEN_WARPS)
  ) u_pipe0 (
    .clk            (gpu_clk),
    .rst_n          (gpu_rst_sync_n),
    .scan_en        (scan_en),
    .xfer_valid     (xfer0_valid),
    .xfer_first     (xfer0_first),
    .xfer_tags      (xfer0_tags),
    .xfer_tile      (xfer0_tile),
    .xfer_pass_end  (xfer0_pass_end),
    .xfer_ready     (xfer0_ready),
    .xfer_pass_ack  (xfer0_pass_ack),
    .warp_valid     (warp0_valid),
    .warp_data      (warp0_data),
    .warp_ready     (warp0_ready),
    .counter_clear  (counter_clear),
    .counter_freeze (counter_freeze),
    .counters       (pipe0_counters)
  );

  trp_pipe #(
    .OPEN_WARPS (OPEN_WARPS)
  ) u_pipe1 (
    .clk            (gpu_clk),
    .rst_n          (gpu_rst_sync_n),
    .scan_en        (scan_en),
    .xfer_valid     (xfer1_valid),
    .xfer_first     (xfer1_first),
    .xfer_tags      (xfer1_tags),
    .xfer_tile      (xfer1_tile),
    .xfer_pass_end  (xfer1_pass_end),
    .xfer_ready     (xfer1_ready),
    .xfer_pass_ack  (xfer1_pass_ack),
    .warp_valid     (warp1_valid),
    .warp_data      (warp1_data),
    .warp_ready     (warp1_ready),
    .counter_clear  (counter_clear),
    .counter_freeze (counter_freeze),
    .counters       (pipe1_counters)
  );

  // Register ring
  trp_ring_node #(
    .OPEN_WARPS (OPEN_WARPS)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .gpu_in_reset   (gpu_rst_sync_n),
    .request        (counter_request),
    .acknowledge    (counter_acknowledge),
    .hold           (counter_hold),
    .counter_clear  (ring_counter_clear),
    .counter_freeze (ring_counter_freeze)
  );

  trp_counter_link u_counter_link (
    .clk         (gpu_clk),
    .rst_n       (gpu_rst_sync_n),
    .request     (counter_request),
    .acknowledge (counter_acknowledge),
    .counters    ({pipe1_counters, pipe0_counters}),
    .hold        (counter_hold)
  );

  // Tie off scan outputs
  assign scan_out = '0;

endmodule
