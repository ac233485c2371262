diff -ruN a/rtl/trp_bin_table.sv b/rtl/trp_bin_table.sv
--- a/rtl/trp_bin_table.sv	2026-12-24 11:24:20.540074387 +0000
+++ b/rtl/trp_bin_table.sv	2026-12-24 14:24:22.717133689 +0000
@@ -18,6 +18,7 @@
   output logic         close_valid,
   output logic [255:0] close_data,
   input  logic         close_ready,
+  input  logic         queue_idle,
   output logic         pass_ack,
   output logic         ev_group,
   output logic         ev_evict
@@ -46,6 +47,10 @@
   logic                  pass_pending;
   logic [WORD_BITS-1:0]  close_word;
 
+  // Starvation state
+  logic [3:0]            starve_count;
+  logic [OPEN_WARPS-1:0] starve_pick;
+
   // Per-cycle decisions
   logic [OPEN_WARPS-1:0] older [OPEN_WARPS];
   logic [OPEN_WARPS-1:0] entry_free;
@@ -53,6 +58,12 @@
   logic [OPEN_WARPS-1:0] oldest_live;
   logic [OPEN_WARPS-1:0] oldest_leaving;
   logic [OPEN_WARPS-1:0] victim;
+  logic [OPEN_WARPS-1:0] two_quads;
+  logic [OPEN_WARPS-1:0] oldest_two_quads;
+  logic [OPEN_WARPS-1:0] pick_current;
+  logic [OPEN_WARPS-1:0] starve_entry;
+  logic [OPEN_WARPS-1:0] early_choice;
+  logic [OPEN_WARPS-1:0] match_live;
   logic [OPEN_WARPS-1:0] tag_equal;
   logic [OPEN_WARPS-1:0] match;
   logic [OPEN_WARPS-1:0] fill_seven;
@@ -74,6 +85,7 @@
   logic                  leaving_any;
   logic                  group_data;
   logic                  hit;
+  logic                  live_hit;
   logic                  port_free;
   logic                  stall_risk;
   logic                  allocate_ok;
@@ -87,6 +99,10 @@
   logic                  complete_select;
   logic                  close_load;
   logic                  pass_done;
+  logic                  queue_empty;
+  logic                  pick_load;
+  logic                  starve;
+  logic                  early_any;
 
   // Expand the stored triangle into the age matrix
   always_comb begin
@@ -123,6 +139,56 @@
     end
   end
 
+  // Count the cycles of an empty queue
+  // The count holds at 15, which means that the queue was empty in each of the last 15 cycles.
+  assign queue_empty = queue_idle & ~close_valid;
+  assign pick_load = queue_empty & (&starve_count);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starve_count <= '0;
+    end else if (!queue_empty) begin
+      starve_count <= '0;
+    end else if (!pick_load) begin
+      starve_count <= starve_count + 4'd1;
+    end
+  end
+
+  // Find the oldest live entry with two quads
+  always_comb begin
+    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
+      two_quads[entry] = entry_live[entry] & entry_fill[entry][1];
+    end
+    for (int entry = 0; entry < OPEN_WARPS; entry++) begin
+      oldest_two_quads[entry] = two_quads[entry];
+      for (int other = 0; other < OPEN_WARPS; other++) begin
+        if (older[other][entry] && two_quads[other]) begin
+          oldest_two_quads[entry] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Register the choice one cycle ahead
+  // The pair terms would otherwise reach the match late in the bin table loop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starve_pick <= '0;
+    end else begin
+      starve_pick <= oldest_two_quads & {OPEN_WARPS{pick_load}};
+    end
+  end
+
+  // Decide the starvation close
+  // A close in the cycle of the choice sets close_valid, and a tile end there makes the picked
+  // entry leaving, so both terms drop a choice that went stale. The close shares the early
+  // choice with the oldest leaving entry, because it is made only while none is leaving.
+  assign pick_current = starve_pick & {OPEN_WARPS{~close_valid}};
+  assign starve = |pick_current & ~leaving_any;
+  assign starve_entry = pick_current & {OPEN_WARPS{~leaving_any}};
+  assign early_any = leaving_any | starve;
+  assign early_choice = oldest_leaving | starve_entry;
+
   // Pick the lowest free entry
   always_comb begin
     for (int entry = 0; entry < OPEN_WARPS; entry++) begin
@@ -139,14 +205,15 @@
   always_comb begin
     if (free_any) begin
       victim = free_first;
-    end else if (leaving_any) begin
-      victim = oldest_leaving;
+    end else if (early_any) begin
+      victim = early_choice;
     end else begin
       victim = oldest_live;
     end
   end
 
   // Match the group tag against live entries
+  // A starvation close comes ahead of the group, so the picked entry takes no part.
   always_comb begin
     for (int entry = 0; entry < OPEN_WARPS; entry++) begin
       tag_equal[entry] = entry_tag[entry] == grp_tag;
@@ -155,13 +222,17 @@
   end
 
   assign group_data = grp_valid & ~grp_marker;
-  assign match = entry_live & tag_equal & {OPEN_WARPS{group_data}};
-  assign hit = |(entry_live & tag_equal);
+  assign match_live = entry_live & ~pick_current;
+  assign match = match_live & tag_equal & {OPEN_WARPS{group_data}};
+  assign hit = |(match_live & tag_equal);
+  assign live_hit = |(entry_live & tag_equal);
 
   // Stall only a miss that needs the busy close port
   assign port_free = ~close_valid | close_ready;
   assign stall_risk = ~grp_marker & ~free_any & ~port_free;
-  assign grp_ready = ~stall_risk | hit;
+  // The ready keeps the hit on every live entry. A starvation close frees the port, so it never
+  // meets a stall risk, and the picked entry stays off this late path.
+  assign grp_ready = ~stall_risk | live_hit;
 
   assign accept = grp_valid & grp_ready;
   assign tile_end = accept & grp_tile_end;
@@ -170,23 +241,24 @@
   // Decide hit, allocation and completion
   assign allocate_ok = group_data & (free_any | port_free);
   assign allocate = victim & {OPEN_WARPS{allocate_ok & ~hit}};
-  assign close_now_ok = ~leaving_any & port_free;
+  assign close_now_ok = ~early_any & port_free;
   assign complete = match & fill_seven;
   assign complete_close = complete & {OPEN_WARPS{close_now_ok}};
   assign complete_wait = complete & {OPEN_WARPS{~close_now_ok}};
-  assign evict = group_data & ~hit & ~free_any & ~leaving_any & port_free;
+  assign evict = group_data & ~hit & ~free_any & ~early_any & port_free;
 
   // Close select
   // A leaving entry always goes first. Without one, the port serves either the entry that
-  // completes at this group or the oldest live entry that a miss evicts.
+  // completes at this group or the oldest live entry that a miss evicts. A starvation close
+  // takes the place of the leaving entry.
   assign close_leaving = leaving_any & port_free;
   assign close_complete = |complete_close;
-  assign close_load = close_leaving | close_complete | evict;
+  assign close_load = close_leaving | close_complete | evict | starve;
   assign drain = oldest_leaving & {OPEN_WARPS{close_leaving}};
 
   always_comb begin
-    if (leaving_any) begin
-      close_select = oldest_leaving;
+    if (early_any) begin
+      close_select = early_choice;
     end else if (hit) begin
       close_select = match;
     end else begin
@@ -194,10 +266,10 @@
     end
   end
 
-  assign closing = drain | complete_close | (oldest_live & {OPEN_WARPS{evict}});
+  assign closing = drain | complete_close | (oldest_live & {OPEN_WARPS{evict}}) | starve_entry;
 
   // Update entry classes
-  assign after_live = (entry_live & ~complete) | allocate;
+  assign after_live = (match_live & ~complete) | allocate;
   assign after_leaving = (entry_leaving & ~allocate) | complete_wait;
   assign youngest = allocate | complete_wait;
 
@@ -307,8 +379,9 @@
   // Slots at or above the count are masked through the slot pick, so they read as zero.
   // A warp completed by this group takes its eighth slot straight from the group register.
   // That choice leaves out the port state, which arrives late from the link, because the
-  // word is loaded only when the port is free.
-  assign complete_select = |complete & ~leaving_any;
+  // word is loaded only when the port is free. A starvation close blocks the override,
+  // because the completed warp then waits as full.
+  assign complete_select = |complete & ~early_any;
 
   always_comb begin
     close_word = '0;
@@ -385,6 +458,10 @@
       assert ((closing & (closing - 1'b1)) == '0);
       assert ((match & (match - 1'b1)) == '0);
       assert (!close_load || port_free);
+      assert ((starve_pick & (starve_pick - 1'b1)) == '0);
+      assert ((starve_entry & ~two_quads) == '0);
+      assert ((pick_current & entry_live) == '0 || !leaving_any);
+      assert (grp_ready == (~stall_risk | hit));
     end
   end
 
diff -ruN a/rtl/trp_pipe.sv b/rtl/trp_pipe.sv
--- a/rtl/trp_pipe.sv	2026-12-24 11:24:20.540265295 +0000
+++ b/rtl/trp_pipe.sv	2026-12-24 11:25:32.392428753 +0000
@@ -64,6 +64,7 @@
   logic              close_ready;
   logic              pass_ack;
   logic              queue_warp_valid;
+  logic              queue_idle;
 
   // Counter events
   logic              ev_tile;
@@ -170,6 +171,7 @@
     .close_valid  (close_valid),
     .close_data   (close_data),
     .close_ready  (close_ready),
+    .queue_idle   (queue_idle),
     .pass_ack     (pass_ack),
     .ev_group     (ev_group),
     .ev_evict     (ev_evict)
@@ -188,7 +190,8 @@
     .warp_data      (warp_data),
     .warp_ready     (warp_ready),
     .ev_warp        (ev_warp),
-    .ev_link_stall  (ev_link_stall)
+    .ev_link_stall  (ev_link_stall),
+    .queue_idle     (queue_idle)
   );
 
   trp_counters u_counters (
diff -ruN a/rtl/trp_warp_queue.sv b/rtl/trp_warp_queue.sv
--- a/rtl/trp_warp_queue.sv	2026-12-24 11:24:20.540717944 +0000
+++ b/rtl/trp_warp_queue.sv	2026-12-24 11:25:38.182893069 +0000
@@ -13,7 +13,8 @@
   output logic [255:0] warp_data,
   input  logic         warp_ready,
   output logic         ev_warp,
-  output logic         ev_link_stall
+  output logic         ev_link_stall,
+  output logic         queue_idle
 );
 
   localparam int ROWS = 64;
@@ -69,6 +70,10 @@
   assign macro_idle = queue_empty & ~read_pending;
   assign last_row_in_flight = queue_empty & read_pending;
 
+  // Report an empty queue behind the close register
+  // second_valid needs no term, because it is never set without head_valid.
+  assign queue_idle = macro_idle & ~head_valid;
+
   // Hold RESERVE rows back for the closes of a pass end
   assign below_limit = pass_window ? (row_count < 7'(ROWS)) : (row_count < 7'(ROWS - RESERVE));
 
@@ -205,6 +210,7 @@
       assert (!bypass || macro_idle);
       assert (!(incoming_valid && second_valid && !pop));
       assert (!(bypass && read_pending));
+      assert (!second_valid || head_valid);
     end
   end
 
