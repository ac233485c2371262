// Tag buffers

module trp_tag_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_enable,
  input  logic              write_buffer,
  input  logic [7:0]        write_row,
  input  logic [191:0]      write_data,
  input  logic              read_enable,
  input  logic              read_buffer,
  input  logic [7:0]        read_row,
  output logic [1:0][191:0] read_data
);

  logic [1:0]       write_here;
  logic [1:0]       read_here;
  logic [1:0]       access;
  logic [1:0][7:0]  address;

  // Arbitrate each buffer's port
  // A write from the input register wins, and a buffer not accessed keeps its chip enable low.
  for (genvar b = 0; b < 2; b++) begin : gen_port
    assign write_here[b] = write_enable & (write_buffer == 1'(b));
    assign read_here[b] = read_enable & (read_buffer == 1'(b)) & !write_here[b];
    assign access[b] = write_here[b] | read_here[b];
    assign address[b] = write_here[b] ? write_row : read_row;
  end

  // Buffer 0
  trp_sram_256x64 u_ram_b0_s0 (
    .clk          (clk),
    .chip_enable  (access[0]),
    .write_enable (write_here[0]),
    .address      (address[0]),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[0][63:0])
  );

  trp_sram_256x64 u_ram_b0_s1 (
    .clk          (clk),
    .chip_enable  (access[0]),
    .write_enable (write_here[0]),
    .address      (address[0]),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[0][127:64])
  );

  trp_sram_256x64 u_ram_b0_s2 (
    .clk          (clk),
    .chip_enable  (access[0]),
    .write_enable (write_here[0]),
    .address      (address[0]),
    .write_data   (write_data[191:128]),
    .read_data    (read_data[0][191:128])
  );

  // Buffer 1
  trp_sram_256x64 u_ram_b1_s0 (
    .clk          (clk),
    .chip_enable  (access[1]),
    .write_enable (write_here[1]),
    .address      (address[1]),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[1][63:0])
  );

  trp_sram_256x64 u_ram_b1_s1 (
    .clk          (clk),
    .chip_enable  (access[1]),
    .write_enable (write_here[1]),
    .address      (address[1]),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[1][127:64])
  );

  trp_sram_256x64 u_ram_b1_s2 (
    .clk          (clk),
    .chip_enable  (access[1]),
    .write_enable (write_here[1]),
    .address      (address[1]),
    .write_data   (write_data[191:128]),
    .read_data    (read_data[1][191:128])
  );

  // Check that reads never meet a write
  no_read_under_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable & write_enable & (read_buffer == write_buffer)));

endmodule
