// Control word crossing bench
//
// The ring node's control register is written over ring frames, the word that crosses into gpu_clk
// passes the same two-flop synchronizer as in trp, and one pipe's counters count an event on every
// input in every cycle. For each ordered pair of control words, with clear late and then freeze
// late, the bench writes the first word, then the second, and holds back the late bit's arrival at
// the synchronizer's first stage by one gpu_clk cycle, as a late wire or a metastable first stage
// may. The counters must then follow, at every gpu_clk edge, either the old word or the new one
// (TRP interface, Counters), and the new one from the fifth edge after the ring_clk edge that
// executed the write (3 cycles, one edge lost to metastability and one to the late bit).
//
// The top-level bench cannot show this: in zero-delay simulation both bits always arrive together,
// and sign-off's bench rules keep a bench from reaching inside the design. Ends with BENCH PASS or
// BENCH FAIL.

`timescale 1ns/1ps

module trp_control_tb;

  localparam real GPU_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int COUNT = 7;

  logic         gpu_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         gpu_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         request;
  logic         ring_clear;
  logic         ring_freeze;
  logic [1:0]   word;
  logic [1:0]   word_late;
  logic [1:0]   first_stage_in;
  logic         clear;
  logic         freeze;
  logic [223:0] counters;

  int           late_bit = -1;
  int           errors = 0;
  int           checked = 0;

  // The design's units, wired as in trp
  trp_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .gpu_in_reset   (1'b1),
    .request        (request),
    .acknowledge    (1'b0),
    .hold           ('0),
    .counter_clear  (ring_clear),
    .counter_freeze (ring_freeze)
  );

  // Hold back one bit by one gpu_clk cycle on its way to the first stage
  assign word = {ring_freeze, ring_clear};

  always @(posedge gpu_clk) begin
    word_late <= word;
  end

  assign first_stage_in = late_bit == 0 ? {word[1], word_late[0]} : late_bit == 1 ? {word_late[1], word[0]} : word;

  trp_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (gpu_clk),
    .d   (first_stage_in),
    .q   ({freeze, clear})
  );

  trp_counters u_counters (
    .clk           (gpu_clk),
    .rst_n         (gpu_rst_n),
    .clear         (clear),
    .freeze        (freeze),
    .ev_tile       (1'b1),
    .ev_quad       (1'b1),
    .ev_group      (1'b1),
    .ev_warp       (1'b1),
    .ev_evict      (1'b1),
    .ev_pass       (1'b1),
    .ev_link_stall (1'b1),
    .counters      (counters)
  );

  initial begin
    forever begin
      #(GPU_PERIOD_NS / 2.0);
      gpu_clk = ~gpu_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  function automatic logic [31:0] count(int index);
    return counters[32 * index +: 32];
  endfunction

  // The value a counter takes at an edge under a word, from its value before the edge
  function automatic logic [31:0] next_value(logic [1:0] control, logic [31:0] value);
    return control[0] ? 32'd0 : control[1] ? value : value + 32'd1;
  endfunction

  // Write the control word in one frame at hop 0; return the time of the ring edge that executes it
  task automatic write_control(logic [1:0] control, output real at_time);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = '0;
    ring_in_data[1:0] = control;
    ring_in_data[37:32] = 6'h01;
    ring_in_data[43:42] = 2'd2;
    @(posedge ring_clk);
    at_time = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || !ring_out_data[44] || ring_out_data[46]) begin
      $display("BENCH FAIL at %0.1f ns: control write of %b not executed", $realtime, control);
      errors++;
    end
  endtask

  // Record the counters after every gpu_clk edge
  bit          recording = 1'b0;
  real         sample_time [$];
  logic [31:0] sample [$][COUNT];

  always @(negedge gpu_clk) begin
    if (recording) begin
      logic [31:0] values [COUNT];
      for (int index = 0; index < COUNT; index++) begin
        values[index] = count(index);
      end
      sample_time.push_back($realtime);
      sample.push_back(values);
    end
  end

  // Write one word and then another, and follow the counters edge by edge
  task automatic change(logic [1:0] from_word, logic [1:0] to_word, int late);
    real at_time;
    int edges;
    late_bit = -1;
    write_control(from_word, at_time);
    repeat (4) @(negedge ring_clk);
    late_bit = late;
    sample_time.delete();
    sample.delete();
    recording = 1'b1;
    write_control(to_word, at_time);
    repeat (2) @(negedge ring_clk);
    recording = 1'b0;
    late_bit = -1;
    // each sample after the executing edge against the one before it
    edges = 0;
    for (int number = 1; number < sample_time.size(); number++) begin
      if (sample_time[number] > at_time) begin
        edges++;
        for (int index = 0; index < COUNT; index++) begin
          logic [31:0] previous;
          logic [31:0] value;
          previous = sample[number - 1][index];
          value = sample[number][index];
          if (value !== next_value(to_word, previous) && (edges >= 5 || value !== next_value(from_word, previous))) begin
            $display("BENCH FAIL: %b to %b, %s late: counter %0d went from %0d to %0d at edge %0d after the write",
                     from_word, to_word, late == 0 ? "clear" : "freeze", index, previous, value, edges);
            errors++;
          end
        end
      end
    end
    if (edges < 15) begin
      $display("BENCH FAIL: %b to %b: only %0d gpu_clk edges followed", from_word, to_word, edges);
      errors++;
    end
    checked++;
  endtask

  initial begin
    #0.2;
    #(40.0);
    @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    for (int late = 0; late < 2; late++) begin
      for (int from_word = 0; from_word < 4; from_word++) begin
        for (int to_word = 0; to_word < 4; to_word++) begin
          if (from_word != to_word) begin
            change(2'(from_word), 2'(to_word), late);
          end
        end
      end
    end
    $display("control word: %0d changes followed edge by edge", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
