// Quad FIFO

module trp_quad_fifo #(
  parameter int CONTROL_WIDTH = 20,
  parameter int DATA_WIDTH = 453
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [CONTROL_WIDTH-1:0] push_control,
  input  logic [DATA_WIDTH-1:0]    push_data,
  input  logic                     pop,
  input  logic                     update,
  input  logic [CONTROL_WIDTH-1:0] update_control,
  output logic                     not_empty,
  output logic [2:0]               occupancy,
  output logic [CONTROL_WIDTH-1:0] head_control,
  output logic [DATA_WIDTH-1:0]    head_data
);

  logic [2:0]                    count;
  logic [2:0]                    count_after_pop;
  logic [3:0][CONTROL_WIDTH-1:0] control;
  logic [3:0][DATA_WIDTH-1:0]    data;

  // Keep entries in order with the head at position 0
  // The splitter reads its head from registers and clears picked leaders there. A position
  // with entries behind it can only shift and any other can only take the push, so the wide
  // select depends on the count alone and the late pop reaches only the gate enables.
  assign count_after_pop = count - {2'd0, pop};

  for (genvar k = 0; k < 4; k++) begin : gen_position
    logic                     from_next;
    logic                     load;
    logic                     data_clk;
    logic [CONTROL_WIDTH-1:0] next_control;
    logic [DATA_WIDTH-1:0]    next_data;
    logic [CONTROL_WIDTH-1:0] control_next;
    logic [CONTROL_WIDTH-1:0] position_control;
    logic [DATA_WIDTH-1:0]    position_data;

    if (k < 3) begin : gen_shift
      assign from_next = count > 3'(k + 1);
      assign next_control = control[k + 1];
      assign next_data = data[k + 1];
    end else begin : gen_tail
      assign from_next = 1'b0;
      assign next_control = push_control;
      assign next_data = push_data;
    end

    assign load = (pop & from_next) | (push & (count_after_pop == 3'(k)));

    always_comb begin
      control_next = position_control;
      if (load) begin
        control_next = from_next ? next_control : push_control;
      end else if (update & (k == 0)) begin
        control_next = update_control;
      end
    end

    always_ff @(posedge clk) begin
      position_control <= control_next;
    end

    trp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      position_data <= from_next ? next_data : push_data;
    end

    assign control[k] = position_control;
    assign data[k] = position_data;
  end

  // Count entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_after_pop + {2'd0, push};
    end
  end

  assign head_control = control[0];
  assign head_data = data[0];
  assign not_empty = count != 3'd0;
  assign occupancy = count;

  // Check the fill level
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push | (count != 3'd4));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop | (count != 3'd0));
  no_update_on_pop: assert property (@(posedge clk) disable iff (!rst_n) !(update & pop));

endmodule
