// Behavioural model of fakeram7_64x256

// The platform ships this macro as an empty stub, so the simulations use this model.
// It follows the kit's fakeram_256x64 model: one port, read data in the next cycle,
// the old word on a write, and unknown read data after a cycle without chip enable.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
