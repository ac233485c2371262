// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;
  localparam real HALF_PERIOD = 5.0;

  logic gpu_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] done;
  wire  [CHAINS-1:0] passed;

  int unsigned cycles = 4000;
  logic [CHAINS-1:0] on_ring_clk = '0;

  wire xfer0_ready, xfer0_pass_ack, xfer1_ready, xfer1_pass_ack;
  wire warp0_valid, warp1_valid, ring_out_valid;
  wire [255:0] warp0_data, warp1_data;
  wire [47:0] ring_out_data;

  trp dut (
    .gpu_clk        (gpu_clk),
    .gpu_rst_n      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .xfer0_valid    (1'b0),
    .xfer0_first    (1'b0),
    .xfer0_tags     (192'd0),
    .xfer0_tile     (12'd0),
    .xfer0_pass_end (1'b0),
    .xfer0_ready    (xfer0_ready),
    .xfer0_pass_ack (xfer0_pass_ack),
    .xfer1_valid    (1'b0),
    .xfer1_first    (1'b0),
    .xfer1_tags     (192'd0),
    .xfer1_tile     (12'd0),
    .xfer1_pass_end (1'b0),
    .xfer1_ready    (xfer1_ready),
    .xfer1_pass_ack (xfer1_pass_ack),
    .warp0_valid    (warp0_valid),
    .warp0_data     (warp0_data),
    .warp0_ready    (1'b0),
    .warp1_valid    (warp1_valid),
    .warp1_data     (warp1_data),
    .warp1_ready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the 100 MHz shift rate, with ring_clk out of phase
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("ring_chains=%h", on_ring_clk));
    #2.5;
    forever #HALF_PERIOD ring_clk = ~ring_clk;
  end

  always #HALF_PERIOD gpu_clk = ~gpu_clk;

  // Shift a random pattern into each chain and find it at scan_out
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = on_ring_clk[chain] ? ring_clk : gpu_clk;
    bit  history [];
    int  expected_length = -1;
    int  expected_inversion = 0;
    int  cycle = 0;
    int  length = -1;
    bit  inverted = 0;
    int  matched = 0;
    int  mismatched = 0;
    int  unsigned seed = 32'h5ca0_0000 + chain;
    logic finished = 1'b0;
    logic good = 1'b0;

    assign done[chain] = finished;
    assign passed[chain] = good;

    initial begin
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length));
      void'($value$plusargs($sformatf("inversions%0d=%%d", chain), expected_inversion));
      history = new[cycles + 1];
    end

    // Sample scan_out, then drive the next bit, on the falling edge
    always @(negedge clock) begin
      if (!finished) begin
        if (length < 0) begin
          if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
            length = cycle;
            inverted = scan_out[chain] ^ history[0];
            matched = 1;
          end
        end else if (scan_out[chain] === (history[cycle - length] ^ inverted)) begin
          matched++;
        end else begin
          mismatched++;
        end
        if (matched + mismatched >= COMPARED || cycle >= cycles) begin
          finished = 1'b1;
          good = length == expected_length && inverted == expected_inversion[0] && mismatched == 0 && matched >= COMPARED;
          if (length < 0) begin
            $display("scan_shift: chain %0d FAIL, no known bit at scan_out[%0d] in %0d cycles (traced length %0d)",
                     chain, chain, cycles, expected_length);
          end else begin
            $display("scan_shift: chain %0d %0s, length %0d, %0s, %0d of %0d bits as shifted in (traced length %0d, %0d inversions)",
                     chain, good ? "ok" : "FAIL", length, inverted ? "inverted" : "not inverted",
                     matched, matched + mismatched, expected_length, expected_inversion);
          end
        end else begin
          seed = seed ^ (seed << 13);
          seed = seed ^ (seed >> 17);
          seed = seed ^ (seed << 5);
          history[cycle] = seed[0];
          scan_in[chain] = seed[0];
          cycle++;
          if (cycle % 500 == 0 && chain == 0) begin
            $display("scan_shift: cycle %0d", cycle);
          end
        end
      end
    end
  end

  // Stop when every chain has been judged
  initial begin
    wait (&done);
    #1;
    if (&passed) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
      $finish;
    end
    $display("scan_shift: FAIL, %0d of %0d chains", CHAINS - $countones(passed), CHAINS);
    $fatal(1);
  end

endmodule
