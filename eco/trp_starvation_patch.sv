// Starvation rule netlist patch

module trp_starvation_patch #(
  parameter int OPEN_WARPS = 10,
  parameter logic [OPEN_WARPS-1:0] NEXT_FORM = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  macro_idle,
  input  logic                  head_valid,
  input  logic                  close_valid,
  input  logic [OPEN_WARPS-1:0] entry_live,
  input  logic [OPEN_WARPS-1:0] second_slot,
  input  logic [OPEN_WARPS*(OPEN_WARPS-1)/2-1:0] age_order,
  input  logic                  leaving_any,
  input  logic [OPEN_WARPS-1:0] oldest_leaving,
  input  logic [OPEN_WARPS-1:0] live_tag,
  input  logic [OPEN_WARPS-1:0] live_base,
  input  logic [OPEN_WARPS-1:0] allocate,
  output logic                  early_any,
  output logic [OPEN_WARPS-1:0] early_choice,
  output logic [OPEN_WARPS-1:0] live_tag_open,
  output logic [OPEN_WARPS-1:0] live_open
);

  localparam int PAIRS = OPEN_WARPS * (OPEN_WARPS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * OPEN_WARPS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [3:0]            starve_count;
  logic [OPEN_WARPS-1:0] starve_pick;
  logic [OPEN_WARPS-1:0] two_quads;
  logic [OPEN_WARPS-1:0] oldest_two_quads;
  logic [OPEN_WARPS-1:0] pick_current;
  logic [OPEN_WARPS-1:0] starve_entry;
  logic                  queue_empty;
  logic                  pick_load;
  logic                  starve;

  // Count the cycles of an empty queue
  assign queue_empty = macro_idle & ~head_valid & ~close_valid;
  assign pick_load = queue_empty & (&starve_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end else if (!queue_empty) begin
      starve_count <= '0;
    end else if (!pick_load) begin
      starve_count <= starve_count + 4'd1;
    end
  end

  // Find the oldest live entry with two quads
  always_comb begin
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      two_quads[entry] = entry_live[entry] & second_slot[entry];
    end
    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
      oldest_two_quads[entry] = two_quads[entry];
      for (int other = 0; other < OPEN_WARPS; other++) begin
        if (other < entry && age_order[pair_index(other, entry)] && two_quads[other]) begin
          oldest_two_quads[entry] = 1'b0;
        end
        if (other > entry && !age_order[pair_index(entry, other)] && two_quads[other]) begin
          oldest_two_quads[entry] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_pick <= '0;
    end else begin
      starve_pick <= oldest_two_quads & {OPEN_WARPS{pick_load}};
    end
  end

  // Close the picked entry as the oldest leaving one
  assign pick_current = starve_pick & {OPEN_WARPS{~close_valid}};
  assign starve = |pick_current & ~leaving_any;
  assign starve_entry = pick_current & {OPEN_WARPS{~leaving_any}};
  assign early_any = leaving_any | starve;
  assign early_choice = oldest_leaving | starve_entry;

  // Take the picked entry out of the tag match and out of the live set
  // An entry patches its live and not complete term, else the live input of the gate that makes
  // its next live bit, else that bit itself, which an allocation sets again.
  assign live_tag_open = live_tag & ~pick_current;

  for (genvar entry = 0; entry < OPEN_WARPS; entry++) begin : g_live
    if (NEXT_FORM[entry]) begin : g_next
      assign live_open[entry] = live_base[entry] & ~(pick_current[entry] & ~allocate[entry]);
    end else begin : g_term
      assign live_open[entry] = live_base[entry] & ~pick_current[entry];
    end
  end

endmodule
