// Tile pipe

module trp_pipe #(
  parameter int OPEN_WARPS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         xfer_valid,
  input  logic         xfer_first,
  input  logic [191:0] xfer_tags,
  input  logic [11:0]  xfer_tile,
  input  logic         xfer_pass_end,
  output logic         xfer_ready,
  output logic         xfer_pass_ack,
  output logic         warp_valid,
  output logic [255:0] warp_data,
  input  logic         warp_ready,
  input  logic         counter_clear,
  input  logic         counter_freeze,
  output logic [223:0] counters
);

  // Transfer to scanner
  logic              ready_register;
  logic              write_enable;
  logic              write_buffer;
  logic [7:0]        write_row;
  logic [191:0]      write_data;
  logic [11:0]       write_tile;
  logic              write_pass_end;
  logic [1:0]        buffer_loaded;
  logic [1:0]        buffer_filled;
  logic [1:0][11:0]  buffer_tile;
  logic [1:0]        buffer_pass_end;
  logic              scan_release;
  logic              scan_release_buffer;
  logic              next_scan_buffer;
  logic [7:0]        next_scan_row;
  logic              next_scan_credit;
  logic              scan_credit_soon;

  // Scanner to tag buffer
  logic              read_enable;
  logic              read_buffer;
  logic [7:0]        read_row;
  logic [1:0][191:0] read_data;

  // Scanner to bin table
  logic              grp_valid;
  logic              grp_ready;
  logic [10:0]       grp_tag;
  logic [15:0]       grp_coverage;
  logic [7:0]        grp_position;
  logic [11:0]       grp_tile;
  logic              grp_tile_end;
  logic              grp_pass_end;
  logic              grp_marker;
  logic              pass_last_read;

  // Bin table to warp queue
  logic              close_valid;
  logic [255:0]      close_data;
  logic              close_ready;
  logic              pass_ack;
  logic              queue_warp_valid;

  // Counter events
  logic              ev_tile;
  logic              ev_quad;
  logic              ev_group;
  logic              ev_evict;
  logic              ev_warp;
  logic              ev_link_stall;

  trp_xfer u_xfer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .xfer_valid          (xfer_valid),
    .xfer_first          (xfer_first),
    .xfer_tags           (xfer_tags),
    .xfer_tile           (xfer_tile),
    .xfer_pass_end       (xfer_pass_end),
    .xfer_ready          (ready_register),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_row           (write_row),
    .write_data          (write_data),
    .write_tile          (write_tile),
    .write_pass_end      (write_pass_end),
    .buffer_loaded       (buffer_loaded),
    .buffer_filled       (buffer_filled),
    .buffer_tile         (buffer_tile),
    .buffer_pass_end     (buffer_pass_end),
    .scan_release        (scan_release),
    .scan_release_buffer (scan_release_buffer),
    .next_scan_buffer    (next_scan_buffer),
    .next_scan_row       (next_scan_row),
    .next_scan_credit    (next_scan_credit),
    .scan_credit_soon    (scan_credit_soon),
    .ev_quad             (ev_quad),
    .ev_tile             (ev_tile)
  );

  trp_tag_buffer u_tag_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable),
    .write_buffer (write_buffer),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  trp_scanner u_scanner (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_row           (write_row),
    .write_data          (write_data),
    .write_tile          (write_tile),
    .write_pass_end      (write_pass_end),
    .buffer_loaded       (buffer_loaded),
    .buffer_filled       (buffer_filled),
    .buffer_tile         (buffer_tile),
    .buffer_pass_end     (buffer_pass_end),
    .scan_release        (scan_release),
    .scan_release_buffer (scan_release_buffer),
    .next_scan_buffer    (next_scan_buffer),
    .next_scan_row       (next_scan_row),
    .next_scan_credit    (next_scan_credit),
    .scan_credit_soon    (scan_credit_soon),
    .read_enable         (read_enable),
    .read_buffer         (read_buffer),
    .read_row            (read_row),
    .read_data           (read_data),
    .grp_valid           (grp_valid),
    .grp_ready           (grp_ready),
    .grp_tag             (grp_tag),
    .grp_coverage        (grp_coverage),
    .grp_position        (grp_position),
    .grp_tile            (grp_tile),
    .grp_tile_end        (grp_tile_end),
    .grp_pass_end        (grp_pass_end),
    .grp_marker          (grp_marker),
    .pass_last_read      (pass_last_read)
  );

  trp_bin_table #(
    .OPEN_WARPS (OPEN_WARPS)
  ) u_bin_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_tag      (grp_tag),
    .grp_coverage (grp_coverage),
    .grp_position (grp_position),
    .grp_tile     (grp_tile),
    .grp_tile_end (grp_tile_end),
    .grp_pass_end (grp_pass_end),
    .grp_marker   (grp_marker),
    .close_valid  (close_valid),
    .close_data   (close_data),
    .close_ready  (close_ready),
    .pass_ack     (pass_ack),
    .ev_group     (ev_group),
    .ev_evict     (ev_evict)
  );

  trp_warp_queue u_warp_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .close_valid    (close_valid),
    .close_data     (close_data),
    .close_ready    (close_ready),
    .pass_last_read (pass_last_read),
    .pass_ack       (pass_ack),
    .warp_valid     (queue_warp_valid),
    .warp_data      (warp_data),
    .warp_ready     (warp_ready),
    .ev_warp        (ev_warp),
    .ev_link_stall  (ev_link_stall)
  );

  trp_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (counter_clear),
    .freeze        (counter_freeze),
    .ev_tile       (ev_tile),
    .ev_quad       (ev_quad),
    .ev_group      (ev_group),
    .ev_warp       (ev_warp),
    .ev_evict      (ev_evict),
    .ev_pass       (pass_ack),
    .ev_link_stall (ev_link_stall),
    .counters      (counters)
  );

  // Gate the handshake outputs in reset
  // rst_n is asserted asynchronously, so these drop in the cycle the reset pin falls.
  assign xfer_ready = ready_register & rst_n;
  assign xfer_pass_ack = pass_ack & rst_n;
  assign warp_valid = queue_warp_valid & rst_n;

endmodule
