// Pipe event counters

module trp_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         freeze,
  input  logic         ev_tile,
  input  logic         ev_quad,
  input  logic         ev_group,
  input  logic         ev_warp,
  input  logic         ev_evict,
  input  logic         ev_pass,
  input  logic         ev_link_stall,
  output logic [223:0] counters
);

  localparam int COUNT = 7;

  logic [COUNT-1:0] events;
  logic [31:0]      count [COUNT];

  // Order events by counter word
  assign events = {ev_link_stall, ev_pass, ev_evict, ev_warp, ev_group, ev_quad, ev_tile};

  // Count with clear over freeze
  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count[i] <= '0;
      end else if (events[i] && !freeze) begin
        count[i] <= count[i] + 32'd1;
      end
    end

    assign counters[32*i +: 32] = count[i];
  end

endmodule
