// Control outputs after reset

`timescale 1ps/1ps

module x_after_reset_tb;

  localparam int GPU_HALF = 500;
  localparam int RING_HALF = 5000;
  localparam int RESET_LENGTH = 40000;
  localparam int RING_CYCLES_AFTER = 30;

  logic gpu_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  wire xfer0_ready, xfer0_pass_ack, xfer1_ready, xfer1_pass_ack;
  wire warp0_valid, warp1_valid, ring_out_valid;
  wire [255:0] warp0_data, warp1_data;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;
  wire [6:0] control = {xfer0_ready, xfer0_pass_ack, xfer1_ready, xfer1_pass_ack, warp0_valid, warp1_valid, ring_out_valid};
  string names [7] = '{"xfer0_ready", "xfer0_pass_ack", "xfer1_ready", "xfer1_pass_ack", "warp0_valid", "warp1_valid", "ring_out_valid"};

  // Hold every input at its idle value from the start
  // The warp links are held not ready, so a valid that only the reset clears stays unknown without it.
  trp dut (
    .gpu_clk        (gpu_clk),
    .gpu_rst_n      (gpu_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Run gpu_clk at 1 GHz and ring_clk at 100 MHz, out of phase
  always #GPU_HALF gpu_clk = ~gpu_clk;

  initial begin
    #1300;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Hold both resets for their minimum length, 40 ns
  initial begin
    $display("x_after_reset: both resets low for %0d ns", RESET_LENGTH / 1000);
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    $display("x_after_reset: checking from %0d ns, after four ring_clk edges", $time / 1000);
    #(RESET_LENGTH - $time);
    gpu_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("x_after_reset: resets released at %0d ns", $time / 1000);
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    #1;
    $display("x_after_reset: at %0d ns %0d samples, %0d unknown; outputs %b (%0s)", $time / 1000, samples, unknown, control,
             "xfer0_ready xfer0_pass_ack xfer1_ready xfer1_pass_ack warp0_valid warp1_valid ring_out_valid");
    if (unknown == 0 && samples > 0) begin
      $display("x_after_reset: PASS");
      $finish;
    end
    $display("x_after_reset: FAIL");
    $fatal(1);
  end

  // Sample the control outputs in the middle of each gpu_clk cycle
  always @(negedge gpu_clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (control[6 - bit_index] !== 1'b0 && control[6 - bit_index] !== 1'b1) begin
          unknown++;
          if (unknown <= 10) begin
            $display("x_after_reset: %0s is %b at %0.1f ns", names[bit_index], control[6 - bit_index], $time / 1000.0);
          end
        end
      end
    end
  end

endmodule
