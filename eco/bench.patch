ECO revision: testbench runs and checks of the starvation rule

diff -ruN a/tb/trp_tb.sv b/tb/trp_tb.sv
--- a/tb/trp_tb.sv
+++ b/tb/trp_tb.sv
@@ -27,7 +27,16 @@
   real period_ns = 1.0;
   string test = "workload";
   int seed = 1;
+  string starve = "";
+
+  // The ECO revision's design description names its case folder, which also tells the bench the revision.
+`ifdef TRP_ECO_CASES
+  bit eco = 1'b1;
+  string cases = `TRP_ECO_CASES;
+`else
+  bit eco = 1'b0;
   string cases = "tests/cases";
+`endif
   real watchdog_ns = 1_000_000.0;
   int open_warps = 8;
   int age_cycles = 0;
@@ -238,6 +247,16 @@
       offset[0][index] = pipe0.counts[index];
       offset[1][index] = pipe1.counts[index];
     end
+    pipe0.eviction_slack = 0;
+    pipe1.eviction_slack = 0;
+  endfunction
+
+  // The ECO revision's replay can leave the evictions counter one high for each warp that it cannot place
+
+  function automatic bit counter_matches(int pipe, int index, logic [31:0] value);
+    int slack;
+    slack = index == COUNTER_EVICTIONS ? (pipe == 0 ? pipe0.eviction_slack : pipe1.eviction_slack) : 0;
+    return value >= bench_count(pipe, index) && value <= bench_count(pipe, index) + slack;
   endfunction
 
   task automatic finish_test();
@@ -292,6 +311,10 @@
   task automatic load_case(string name);
     pipe0.load({cases, "/", name, ".txt"}, open_warps);
     pipe1.load({cases, "/", name, ".txt"}, open_warps);
+
+    // A case that the model times counts from the cycle after the next, with the pipes idle before it.
+    pipe0.origin = gpu_cycle + 2;
+    pipe1.origin = gpu_cycle + 2;
   endtask
 
   // Ring accesses
@@ -357,7 +380,7 @@
     for (int pipe = 0; pipe < 2; pipe++) begin
       for (int index = 0; index < COUNTERS; index++) begin
         ring_read(counter_word(pipe, index), value, stale);
-        if (stale || value !== bench_count(pipe, index)) begin
+        if (stale || $isunknown(value) || !counter_matches(pipe, index, value)) begin
           fail($sformatf("%s: pipe %0d %s counter reads %0d%s, expected %0d", when, pipe, counter_name[index],
                          value, stale ? " (stale)" : "", bench_count(pipe, index)));
         end
@@ -1097,6 +1120,144 @@
     end
   endtask
 
+  // ECO revision: directed phases of the starvation rule
+
+  task automatic gpu_reset_at(longint at_cycle);
+    real release_time;
+    while (gpu_cycle < at_cycle) begin
+      @(negedge gpu_clk);
+    end
+    gpu_rst_n = 1'b0;
+    release_time = $realtime + GPU_RESET_NS;
+
+    // The counters restart from 0, and so do the bench's own counts.
+    for (int index = 0; index < COUNTERS; index++) begin
+      offset[0][index] = 0;
+      offset[1][index] = 0;
+    end
+    while ($realtime < release_time - 0.001) begin
+      @(negedge gpu_clk);
+    end
+    gpu_rst_n = 1'b1;
+    $display("gpu_rst_n low from gpu cycle %0d to %0d", at_cycle, gpu_cycle);
+  endtask
+
+  task automatic ring_reset_at(longint at_cycle);
+    real release_time;
+    while (gpu_cycle < at_cycle) begin
+      @(negedge gpu_clk);
+    end
+    ring_rst_n = 1'b0;
+    release_time = $realtime + RING_RESET_NS;
+    while ($realtime < release_time - 0.001) begin
+      @(negedge gpu_clk);
+    end
+    ring_rst_n = 1'b1;
+    $display("ring_rst_n low from gpu cycle %0d to %0d", at_cycle, gpu_cycle);
+  endtask
+
+  function automatic void report_phase(string name);
+    $display("%s: pipe 0 %0d starvation warps (%0d also a base close), pipe 1 %0d (%0d)", name,
+             pipe0.starvation_warps, pipe0.ambiguous_warps, pipe1.starvation_warps, pipe1.ambiguous_warps);
+  endfunction
+
+  // The queue fills behind a stalled link, and the pass end must still be acknowledged from the reserved
+  // rows. After the link is ready again, every waiting warp leaves in consecutive cycles.
+
+  task automatic check_reserve();
+    int waited;
+    int taken[2];
+    waited = 0;
+    while (pipe0.ack_cycle.size() == 0 || pipe0.ack_cycle[0] < 0
+           || pipe1.ack_cycle.size() == 0 || pipe1.ack_cycle[0] < 0) begin
+      @(negedge gpu_clk);
+      waited++;
+      if (waited > 3000) begin
+        fail("starve_reserve: no pass_ack with the queue full and the link stalled");
+        pipe0.holds_released = 1'b1;
+        pipe1.holds_released = 1'b1;
+        return;
+      end
+    end
+    $display("starve_reserve: pass_ack with the link stalled at phase cycles %0d and %0d",
+             pipe0.ack_cycle[0] - pipe0.origin, pipe1.ack_cycle[0] - pipe1.origin);
+    gpu_wait(20);
+    taken[0] = pipe0.warp_cycles.size();
+    taken[1] = pipe1.warp_cycles.size();
+    pipe0.holds_released = 1'b1;
+    pipe1.holds_released = 1'b1;
+    wait_idle("starve_reserve", 20000);
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      int gaps;
+      int count;
+      count = (pipe == 0 ? pipe0.warp_cycles.size() : pipe1.warp_cycles.size()) - taken[pipe];
+      gaps = 0;
+      for (int index = taken[pipe] + 1; index < taken[pipe] + count; index++) begin
+        longint step;
+        step = pipe == 0 ? pipe0.warp_cycles[index] - pipe0.warp_cycles[index - 1]
+                         : pipe1.warp_cycles[index] - pipe1.warp_cycles[index - 1];
+        gaps += step != 1;
+      end
+      $display("starve_reserve: pipe %0d: %0d warps left after the link was ready again, %0d gaps", pipe, count, gaps);
+      if (gaps != 0) begin
+        fail($sformatf("starve_reserve: pipe %0d: the waiting warps left with %0d gaps", pipe, gaps));
+      end
+    end
+  endtask
+
+  task automatic run_starve_case(string name);
+    wait_idle($sformatf("before %s", name), 100000);
+    gpu_wait(20);
+    set_traffic(0, 0, 0, 1);
+    load_case(name);
+    if (!pipe0.scheduled || !pipe1.scheduled) begin
+      fail($sformatf("%s has no timing from the model", name));
+      return;
+    end
+    $display("%s: phase starts at gpu cycle %0d", name, pipe0.origin);
+    pipe0.layer_limit = pipe0.layer_count;
+    pipe1.layer_limit = pipe1.layer_count;
+    foreach (pipe0.gpu_reset_cycles[index]) begin
+      automatic longint at_cycle = pipe0.origin + pipe0.gpu_reset_cycles[index];
+      fork
+        gpu_reset_at(at_cycle);
+      join_none
+    end
+    foreach (pipe0.ring_reset_cycles[index]) begin
+      automatic longint at_cycle = pipe0.origin + pipe0.ring_reset_cycles[index];
+      fork
+        ring_reset_at(at_cycle);
+      join_none
+    end
+    if (name == "starve_reserve") begin
+      check_reserve();
+    end
+    gpu_wait(200);
+    wait_idle(name, 20000);
+    report_phase(name);
+    check_counters_exact($sformatf("after %s", name));
+  endtask
+
+  task automatic test_starve();
+    string names[$];
+    case (starve)
+      "rule": names = '{"starve_count", "starve_pick", "starve_quads", "starve_pass"};
+      "tile_end": names = '{"starve_tile_end", "starve_orders"};
+      "entries": names = '{"starve_entries"};
+      "queue": names = '{"starve_link", "starve_reserve"};
+      "reset": names = '{"starve_reset"};
+      "ring": names = '{"starve_ring"};
+      default: fail($sformatf("unknown starvation phase '%s'", starve));
+    endcase
+    if (!eco) begin
+      fail("the starvation phases need the ECO revision's cases");
+      return;
+    end
+    foreach (names[index]) begin
+      run_starve_case(names[index]);
+    end
+  endtask
+
   // Run one test
 
   initial begin
@@ -1106,6 +1267,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases));
+    void'($value$plusargs("starve=%s", starve));
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = 32'h9E37_79B9 ^ seed;
     pipe0.random_state = 32'h1000_0001 + seed;
@@ -1116,7 +1278,8 @@
       offset[0][index] = 0;
       offset[1][index] = 0;
     end
-    $display("test %s, seed %0d, gpu_clk %0.3f ns, ring_clk %0.1f ns", test, seed, period_ns, RING_PERIOD_NS);
+    $display("test %s, seed %0d, gpu_clk %0.3f ns, ring_clk %0.1f ns, %s revision", test, seed, period_ns,
+             RING_PERIOD_NS, eco ? "ECO" : "base");
 
     // apply the power-on resets at minimum length
     #0.2;
@@ -1132,6 +1295,10 @@
     ring_read(ADDRESS_IDENTITY, identity, stale);
     open_warps = int'(identity[7:0]);
     ring.open_warps = open_warps;
+    pipe0.eco = eco;
+    pipe1.eco = eco;
+    pipe0.open_warps = open_warps;
+    pipe1.open_warps = open_warps;
     $display("identity %08h, OPEN_WARPS %0d", identity, open_warps);
     if (identity[31:8] !== IDENTITY_HIGH || open_warps < 6 || open_warps > 10) begin
       fail($sformatf("identity %08h is not TRP with 6 to 10 open warps", identity));
@@ -1152,6 +1319,9 @@
       "ring": test_ring();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
+    if (starve != "") begin
+      test_starve();
+    end
     finish_test();
   end
 
diff -ruN a/tb/trp_tb_eco.svh b/tb/trp_tb_eco.svh
--- a/tb/trp_tb_eco.svh
+++ b/tb/trp_tb_eco.svh
@@ -0,0 +1,508 @@
+// Pipe agent: ECO revision checks
+
+  localparam int QUIET_CYCLES = 18;
+
+  // set by the bench for the ECO revision
+  bit eco = 1'b0;
+  int open_warps = 8;
+
+  // model's groups of each transfer
+  logic [10:0]  group_tag[$];
+  logic [15:0]  group_coverage[$];
+  logic [7:0]   group_position[$];
+  bit           group_marker[$];
+  int           layer_group_first[$];
+  int           layer_group_count[$];
+
+  // model's timing of a phase: beat offers, timed warps, acknowledges, link stalls
+  bit           scheduled = 1'b0;
+  longint       origin = 0;
+  int           layer_run_first[$];
+  int           layer_run_count[$];
+  int           run_beat[$];
+  int           run_cycle[$];
+  logic [255:0] timed_warp[$];
+  int           timed_first[$];
+  int           timed_last[$];
+  int           layer_ack_first[$];
+  int           layer_ack_last[$];
+  int           hold_first[$];
+  int           hold_length[$];
+  bit           holds_released = 1'b0;
+  int           gpu_reset_cycles[$];
+  int           ring_reset_cycles[$];
+  bit           timing_broken = 1'b0;
+
+  // replay of the warp stream against the groups
+  logic [255:0] open_warp[$];
+  logic [255:0] owed_warp[$];
+  int           replay_sequence[$];
+  int           replay_group = 0;
+  int           carried_end_closes = 0;
+  int           end_closes_of[int];
+  int           last_tag = -1;
+  int           eviction_slack = 0;
+  int           starvation_warps = 0;
+  int           ambiguous_warps = 0;
+
+  // offers seen on the link
+  bit           offer_open = 1'b0;
+  longint       offer_start = 0;
+  longint       last_valid_cycle = -1000;
+  longint       quiet_cycles = 0;
+
+  function automatic void clear_eco_case();
+    group_tag.delete();
+    group_coverage.delete();
+    group_position.delete();
+    group_marker.delete();
+    layer_group_first.delete();
+    layer_group_count.delete();
+    layer_run_first.delete();
+    layer_run_count.delete();
+    run_beat.delete();
+    run_cycle.delete();
+    timed_warp.delete();
+    timed_first.delete();
+    timed_last.delete();
+    layer_ack_first.delete();
+    layer_ack_last.delete();
+    hold_first.delete();
+    hold_length.delete();
+    gpu_reset_cycles.delete();
+    ring_reset_cycles.delete();
+    scheduled = 1'b0;
+    holds_released = 1'b0;
+    timing_broken = 1'b0;
+  endfunction
+
+  // Read the sections that only the ECO revision's case files hold
+
+  function automatic void read_groups(int fd, bit keep, int count);
+    int items;
+    int code;
+    int repeats;
+    int tag;
+    int coverage;
+    int position;
+    string word;
+    string kind;
+    for (int layer = 0; layer < count; layer++) begin
+      code = $fscanf(fd, "%s %d", word, items);
+      if (keep) begin
+        layer_group_first.push_back(group_tag.size());
+      end
+      for (int item = 0; item < items; item++) begin
+        code = $fscanf(fd, "%s", kind);
+        if (kind == "m") begin
+          code = $fscanf(fd, "%h", position);
+          repeats = 1;
+          tag = 0;
+          coverage = 0;
+        end else begin
+          code = $fscanf(fd, "%d %h %h %h", repeats, tag, coverage, position);
+        end
+        if (keep) begin
+          for (int index = 0; index < repeats; index++) begin
+            group_tag.push_back(tag[10:0]);
+            group_coverage.push_back(coverage[15:0]);
+            group_position.push_back(8'(position + index));
+            group_marker.push_back(kind == "m");
+          end
+        end
+      end
+      if (keep) begin
+        layer_group_count.push_back(group_tag.size() - layer_group_first[layer_group_first.size() - 1]);
+      end
+    end
+  endfunction
+
+  function automatic void read_schedule(int fd, bit keep, int count);
+    int items;
+    int code;
+    int beat;
+    int at;
+    string word;
+    for (int layer = 0; layer < count; layer++) begin
+      code = $fscanf(fd, "%s %d", word, items);
+      if (keep) begin
+        layer_run_first.push_back(run_beat.size());
+        layer_run_count.push_back(items);
+        layer_ack_first.push_back(-1);
+        layer_ack_last.push_back(-1);
+      end
+      for (int item = 0; item < items; item++) begin
+        code = $fscanf(fd, "%s %d %d", word, beat, at);
+        if (keep) begin
+          run_beat.push_back(beat);
+          run_cycle.push_back(at);
+        end
+      end
+    end
+    if (keep) begin
+      scheduled = 1'b1;
+    end
+  endfunction
+
+  function automatic void read_expect(int fd, bit keep, int warps_count, int acks_count);
+    int code;
+    int first;
+    int last;
+    int layer;
+    logic [26:0] head;
+    logic [191:0] slots;
+    string word;
+    for (int index = 0; index < warps_count; index++) begin
+      code = $fscanf(fd, "%s %d %d %h %h", word, first, last, head, slots);
+      if (keep) begin
+        timed_warp.push_back({37'd0, head, slots});
+        timed_first.push_back(first);
+        timed_last.push_back(last);
+      end
+    end
+    for (int index = 0; index < acks_count; index++) begin
+      code = $fscanf(fd, "%s %d %d %d", word, layer, first, last);
+      if (keep) begin
+        layer_ack_first[layer] = first;
+        layer_ack_last[layer] = last;
+      end
+    end
+  endfunction
+
+  function automatic void read_events(int fd, bit keep);
+    int code;
+    int count;
+    int pipe;
+    int first;
+    int length;
+    string word;
+    code = $fscanf(fd, "%s %d", word, count);
+    for (int index = 0; index < count; index++) begin
+      code = $fscanf(fd, "%s", word);
+      if (word == "hold") begin
+        code = $fscanf(fd, "%d %d %d", pipe, first, length);
+        if (keep && pipe == PIPE) begin
+          hold_first.push_back(first);
+          hold_length.push_back(length);
+        end
+      end else begin
+        code = $fscanf(fd, "%d", first);
+        if (keep && word == "gpu_reset") begin
+          gpu_reset_cycles.push_back(first);
+        end else if (keep && word == "ring_reset") begin
+          ring_reset_cycles.push_back(first);
+        end
+      end
+    end
+  endfunction
+
+  // Phase timing
+
+  function automatic int beat_offset(int layer, int beat);
+    int found;
+    found = layer_run_first[layer];
+    for (int item = layer_run_first[layer]; item < layer_run_first[layer] + layer_run_count[layer]; item++) begin
+      if (run_beat[item] <= beat) begin
+        found = item;
+      end
+    end
+    return run_cycle[found] + beat - run_beat[found];
+  endfunction
+
+  function automatic bit beat_due(int layer, int beat, longint next_cycle);
+    return next_cycle >= origin + beat_offset(layer, beat);
+  endfunction
+
+  function automatic bit link_held(longint at_cycle);
+    for (int index = 0; index < hold_first.size(); index++) begin
+      if (at_cycle >= origin + hold_first[index]
+          && (hold_length[index] < 0 ? !holds_released
+                                     : at_cycle < origin + hold_first[index] + hold_length[index])) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void timing_miss(string message);
+    if (!timing_broken) begin
+      fail($sformatf("pipe %0d cycle %0d (phase cycle %0d): %s", PIPE, cycle, cycle - origin, message));
+    end
+    timing_broken = 1'b1;
+  endfunction
+
+  function automatic void check_beat_time(int layer, int beat);
+    longint planned;
+    planned = origin + beat_offset(layer, beat);
+    if (scheduled && cycle != planned) begin
+      timing_miss($sformatf("beat %0d of transfer %0d taken, the model takes it in phase cycle %0d", beat, layer,
+                            planned - origin));
+    end
+  endfunction
+
+  function automatic void check_ack_time(int layer);
+    if (scheduled && layer_ack_first[layer] >= 0
+        && (cycle < origin + layer_ack_first[layer] || cycle > origin + layer_ack_last[layer])) begin
+      timing_miss($sformatf("pass_ack of transfer %0d, the model gives it in phase cycle %0d to %0d", layer,
+                            layer_ack_first[layer], layer_ack_last[layer]));
+    end
+  endfunction
+
+  // Warp words
+
+  function automatic logic [255:0] new_warp(logic [10:0] tag, logic [11:0] tile);
+    logic [255:0] word;
+    word = '0;
+    word[202:192] = tag;
+    word[218:207] = tile;
+    return word;
+  endfunction
+
+  function automatic int warp_count(logic [255:0] word);
+    return int'(word[206:203]);
+  endfunction
+
+  // Apply one group by the base rules of the warp stream, to the open warps given, oldest first, and add the
+  // warps that it closes. Return the number of evictions, and give the tag that the group was appended to.
+
+  function automatic int apply_group(ref logic [255:0] warps[$], ref logic [255:0] closed[$], input int layer,
+                                     input int index, output int appended);
+    int group;
+    int match;
+    int count;
+    int evictions;
+    logic [255:0] word;
+    group = layer_group_first[layer] + index;
+    evictions = 0;
+    appended = -1;
+    if (!group_marker[group]) begin
+      appended = int'(group_tag[group]);
+      match = -1;
+      foreach (warps[position]) begin
+        if (warps[position][202:192] == group_tag[group]) begin
+          match = position;
+        end
+      end
+      if (match < 0) begin
+        if (warps.size() == open_warps) begin
+          closed.push_back(warps.pop_front());
+          evictions++;
+        end
+        warps.push_back(new_warp(group_tag[group], layer_tile[layer]));
+        match = warps.size() - 1;
+      end
+      word = warps[match];
+      count = warp_count(word);
+      word[24 * count +: 24] = {group_coverage[group], group_position[group]};
+      word[206:203] = 4'(count + 1);
+      warps[match] = word;
+      if (count + 1 == 8) begin
+        closed.push_back(word);
+        warps.delete(match);
+      end
+    end
+    if (index == layer_group_count[layer] - 1) begin
+      while (warps.size() != 0) begin
+        closed.push_back(warps.pop_front());
+      end
+    end
+    return evictions;
+  endfunction
+
+  // The oldest open warp with two quads, with the quad of the last group left out when without_tag is its tag
+
+  function automatic int oldest_two_quads(logic [255:0] warps[$], int without_tag);
+    foreach (warps[position]) begin
+      if (warp_count(warps[position]) - (int'(warps[position][202:192]) == without_tag ? 1 : 0) >= 2) begin
+        return position;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Handle the next group of the stream, and return 0 when no started transfer has one left
+
+  function automatic bit replay_step();
+    int sequence_number;
+    int layer;
+    int owed_before;
+    int closes;
+    int evictions;
+    if (replay_sequence.size() == 0) begin
+      return 1'b0;
+    end
+    sequence_number = replay_sequence[0];
+    layer = sequence_layer[sequence_number];
+    owed_before = owed_warp.size();
+    evictions = apply_group(open_warp, owed_warp, layer, replay_group, last_tag);
+    if (!scheduled) begin
+      counts[COUNTER_EVICTIONS] += evictions;
+    end
+    closes = owed_warp.size() - owed_before;
+    replay_group++;
+    if (replay_group == layer_group_count[layer]) begin
+      end_closes_of[sequence_number] = closes + carried_end_closes;
+      carried_end_closes = 0;
+      check_pass_bound(sequence_number);
+      void'(replay_sequence.pop_front());
+      replay_group = 0;
+    end
+    return 1'b1;
+  endfunction
+
+  // The first close that the base rules give from here, or zero when the started transfers end first. next
+  // tells that the close comes from the next group.
+
+  function automatic logic [255:0] first_close(output bit evicted, output bit next);
+    logic [255:0] warps[$];
+    logic [255:0] closed[$];
+    int evictions;
+    int appended;
+    int handled;
+    warps = open_warp;
+    evicted = 1'b0;
+    next = 1'b0;
+    handled = 0;
+    foreach (replay_sequence[position]) begin
+      int layer;
+      layer = sequence_layer[replay_sequence[position]];
+      for (int index = position == 0 ? replay_group : 0; index < layer_group_count[layer]; index++) begin
+        evictions = apply_group(warps, closed, layer, index, appended);
+        handled++;
+        if (closed.size() != 0) begin
+          evicted = evictions != 0;
+          next = handled == 1;
+          return closed[0];
+        end
+      end
+    end
+    return '0;
+  endfunction
+
+  // Check one warp of the ECO revision: a close that the base rules owe, a starvation close of a candidate,
+  // or else the next group's closes. The candidates are the oldest open warp with two quads and, because the
+  // choice is made a cycle ahead, the oldest one without the quad of the last group handled.
+
+  function automatic void replay_warp(logic [255:0] data);
+    int chosen;
+    int earlier;
+    logic [255:0] expected;
+    logic [255:0] base_close;
+    bit evicted;
+    bit next;
+    forever begin
+      if (owed_warp.size() != 0) begin
+        expected = owed_warp.pop_front();
+        if (data !== expected && !stream_broken) begin
+          fail($sformatf("pipe %0d cycle %0d: the base rules close\n  %s\n  seen %s", PIPE, cycle,
+                         describe_warp(expected), describe_warp(data)));
+          stream_broken = 1'b1;
+        end
+        return;
+      end
+      chosen = oldest_two_quads(open_warp, -1);
+      earlier = oldest_two_quads(open_warp, last_tag);
+      if (chosen < 0 || open_warp[chosen] !== data) begin
+        chosen = earlier;
+      end
+      if (chosen >= 0 && open_warp[chosen] === data) begin
+        base_close = first_close(evicted, next);
+        open_warp.delete(chosen);
+        if (base_close !== data) begin
+          starvation_warps++;
+          if (quiet_cycles < QUIET_CYCLES) begin
+            fail($sformatf("pipe %0d cycle %0d: starvation warp offered %0d cycles after warp_valid was last high: %s",
+                           PIPE, cycle, quiet_cycles + 1, describe_warp(data)));
+          end
+        end else if (quiet_cycles >= QUIET_CYCLES) begin
+          // The base rules would also close this warp next, and only a starvation close gives 18 quiet cycles,
+          // except an eviction by the next group of a warp that the last group gave its second quad.
+          starvation_warps++;
+          ambiguous_warps++;
+          if (evicted && next && int'(data[202:192]) == last_tag && warp_count(data) == 2 && !scheduled) begin
+            eviction_slack++;
+          end
+        end else if (evicted) begin
+          if (!scheduled) begin
+            counts[COUNTER_EVICTIONS]++;
+          end
+        end else begin
+          carried_end_closes++;
+        end
+        last_tag = -1;
+        return;
+      end
+      if (!replay_step()) begin
+        if (!stream_broken) begin
+          fail($sformatf("pipe %0d cycle %0d: no group of the started transfers explains %s", PIPE, cycle,
+                         describe_warp(data)));
+        end
+        stream_broken = 1'b1;
+        return;
+      end
+    end
+  endfunction
+
+  // Compare a warp with the model's timed stream of the phase
+
+  function automatic void check_timed_warp(logic [255:0] data);
+    if (timed_warp.size() == 0) begin
+      timing_miss($sformatf("warp beyond the model's stream: %s", describe_warp(data)));
+      return;
+    end
+    if (data !== timed_warp[0]) begin
+      timing_miss($sformatf("warp differs from the model's stream\n  expected %s\n  seen     %s",
+                            describe_warp(timed_warp[0]), describe_warp(data)));
+    end else if (timed_first[0] >= 0
+                 && (offer_start < origin + timed_first[0] || offer_start > origin + timed_last[0])) begin
+      timing_miss($sformatf("warp first offered in phase cycle %0d, the model offers it in %0d to %0d: %s",
+                            offer_start - origin, timed_first[0], timed_last[0], describe_warp(data)));
+    end
+    void'(timed_warp.pop_front());
+    void'(timed_first.pop_front());
+    void'(timed_last.pop_front());
+  endfunction
+
+  // The pass acknowledge bound, with N from the replay
+
+  function automatic void check_pass_bound(int sequence_number);
+    int layer;
+    int delay;
+    layer = sequence_layer[sequence_number];
+    if (!layer_pass[layer] || !layer_bound[layer] || ack_cycle[sequence_number] < 0
+        || !end_closes_of.exists(sequence_number)) begin
+      return;
+    end
+    delay = int'(ack_cycle[sequence_number] - last_cycle[sequence_number]);
+    if (delay - 2 > 7 + end_closes_of[sequence_number]) begin
+      fail($sformatf("pipe %0d: transfer %0d pass_ack %0d cycles after its last beat, bound 2 + 7 + %0d", PIPE,
+                     layer, delay, end_closes_of[sequence_number]));
+    end
+  endfunction
+
+  // Every warp that the started transfers close has been taken, and their last groups are handled
+
+  function automatic bit eco_idle();
+    bit evicted;
+    bit next;
+    if (owed_warp.size() != 0 || (scheduled && !timing_broken && timed_warp.size() != 0)) begin
+      return 1'b0;
+    end
+    if (first_close(evicted, next) !== '0) begin
+      return 1'b0;
+    end
+    while (replay_step()) begin
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void abandon_replay();
+    open_warp.delete();
+    owed_warp.delete();
+    replay_sequence.delete();
+    replay_group = 0;
+    carried_end_closes = 0;
+    last_tag = -1;
+    eviction_slack = 0;
+    offer_open = 1'b0;
+  endfunction
diff -ruN a/tb/trp_tb_pipe.svh b/tb/trp_tb_pipe.svh
--- a/tb/trp_tb_pipe.svh
+++ b/tb/trp_tb_pipe.svh
@@ -82,6 +82,8 @@
   int unsigned counts[COUNTERS];
   int unsigned history[HISTORY][COUNTERS];
 
+`include "trp_tb_eco.svh"
+
   initial begin
     xfer_valid = 1'b0;
     xfer_first = 1'b0;
@@ -132,7 +134,27 @@
     code = $fgets(word, fd);
     quads.delete();
     warps.delete();
+    layer_tile.delete();
+    layer_pass.delete();
+    layer_stray.delete();
+    layer_midfirst.delete();
+    layer_end_closes.delete();
+    layer_groups.delete();
+    layer_evictions.delete();
+    layer_warp_count.delete();
+    layer_warp_first.delete();
+    layer_bound.delete();
     layer_count = 0;
+    layer_limit = 0;
+    layers_started = 0;
+    sequence_layer.delete();
+    first_cycle.delete();
+    last_cycle.delete();
+    ack_cycle.delete();
+    expect_sequence.delete();
+    expect_index = 0;
+    end_closes_of.delete();
+    clear_eco_case();
 
     forever begin
       code = $fscanf(fd, "%s", word);
@@ -207,12 +229,38 @@
             end
           end
         end
+      end else if (word == "groups" || word == "schedule" || word == "expect" || word == "events") begin
+        code = $fscanf(fd, "%d %d", low, high);
+        keep = low <= open_warps && open_warps <= high;
+        if (word == "events") begin
+          read_events(fd, keep);
+        end else begin
+          for (int block = 0; block < 2; block++) begin
+            int acks;
+            string name;
+            if (word == "expect") begin
+              code = $fscanf(fd, "%s %d %d %d", name, pipe, count, acks);
+              read_expect(fd, keep && pipe == PIPE, count, acks);
+            end else begin
+              code = $fscanf(fd, "%s %d %d", name, pipe, count);
+              if (word == "groups") begin
+                read_groups(fd, keep && pipe == PIPE, count);
+              end else begin
+                read_schedule(fd, keep && pipe == PIPE, count);
+              end
+            end
+          end
+        end
       end else begin
         fail($sformatf("pipe %0d: unexpected word '%s' in %s", PIPE, word, path));
         $finish;
       end
     end
     $fclose(fd);
+    if (eco && layer_group_count.size() != layer_count) begin
+      fail($sformatf("pipe %0d: %s holds no groups for the ECO revision", PIPE, path));
+      $finish;
+    end
 
     // check the case against itself
     if (layer_count == 0 || quads.size() != 256 * layer_count || layer_groups.size() != layer_count
@@ -238,6 +286,9 @@
     if (layers_started < layer_limit || hsu_state != HSU_IDLE || pending_ack.size() != 0) begin
       return 1'b0;
     end
+    if (eco) begin
+      return eco_idle();
+    end
     remaining = 0;
     foreach (expect_sequence[position]) begin
       remaining += layer_warp_count[sequence_layer[expect_sequence[position]]];
@@ -310,6 +361,9 @@
     if (hsu_layer >= layer_count) begin
       return 1'b0;
     end
+    if (scheduled && !beat_due(hsu_layer, 0, cycle + 1)) begin
+      return 1'b0;
+    end
     hsu_sequence = layers_started;
     layers_started++;
     sequence_layer.push_back(hsu_layer);
@@ -329,6 +383,13 @@
     logic [255:0] expected;
     counts[COUNTER_WARPS]++;
     warp_cycles.push_back(cycle);
+    if (eco) begin
+      if (scheduled) begin
+        check_timed_warp(data);
+      end
+      replay_warp(data);
+      return;
+    end
     while (expect_sequence.size() != 0 && expect_index == layer_warp_count[sequence_layer[expect_sequence[0]]]) begin
       void'(expect_sequence.pop_front());
       expect_index = 0;
@@ -372,6 +433,7 @@
       counts[index] = 0;
     end
     reset_cycle = cycle + 1;
+    abandon_replay();
   endfunction
 
   always @(posedge gpu_clk) begin
@@ -400,14 +462,14 @@
       in_reset = 1'b0;
       release_cycle = -1;
       if (start_layer()) begin
-        if (hsu_state == HSU_BEATS) begin
+        if (hsu_state == HSU_BEATS && !scheduled) begin
           release_cycle = cycle;
         end
         present_beat();
       end else begin
         present_idle();
       end
-      warp_ready <= 1'b1;
+      warp_ready <= !(scheduled && link_held(cycle + 1));
     end else begin
 
       // check the pass acknowledge
@@ -426,7 +488,10 @@
           if (delay > worst_ack && layer_bound[layer]) begin
             worst_ack = delay;
           end
-          if (layer_bound[layer] && delay - 2 > 7 + layer_end_closes[layer]) begin
+          if (eco) begin
+            check_ack_time(layer);
+            check_pass_bound(number);
+          end else if (layer_bound[layer] && delay - 2 > 7 + layer_end_closes[layer]) begin
             fail($sformatf("pipe %0d: transfer %0d pass_ack %0d cycles after its last beat, bound 2 + 7 + %0d",
                            PIPE, layer, delay, layer_end_closes[layer]));
           end
@@ -442,8 +507,17 @@
       end
       held_valid = warp_valid && !warp_ready;
       held_data = warp_data;
+      if (warp_valid && !offer_open) begin
+        offer_open = 1'b1;
+        offer_start = cycle;
+        quiet_cycles = cycle - last_valid_cycle - 1;
+      end
+      if (warp_valid) begin
+        last_valid_cycle = cycle;
+      end
       if (warp_valid && warp_ready) begin
         check_warp(warp_data);
+        offer_open = 1'b0;
       end
       if (warp_valid && !warp_ready) begin
         counts[COUNTER_STALLS]++;
@@ -458,6 +532,7 @@
           end
         end else if (hsu_state == HSU_BEATS) begin
           counts[COUNTER_QUADS]++;
+          check_beat_time(hsu_layer, hsu_beat);
           if (hsu_beat == 0) begin
             if (release_cycle >= 0 && cycle - release_cycle + 1 > 5) begin
               fail($sformatf("pipe %0d: beat 0 offered from the first cycle after reset taken at edge %0d, not by the fifth",
@@ -466,12 +541,17 @@
             release_cycle = -1;
             first_cycle[hsu_sequence] = cycle;
             expect_sequence.push_back(hsu_sequence);
+            if (eco) begin
+              replay_sequence.push_back(hsu_sequence);
+            end
           end
           if (hsu_beat == 255) begin
             last_cycle[hsu_sequence] = cycle;
             counts[COUNTER_TILES]++;
             counts[COUNTER_GROUPS] += layer_groups[hsu_layer];
-            counts[COUNTER_EVICTIONS] += layer_evictions[hsu_layer];
+            if (!eco || scheduled) begin
+              counts[COUNTER_EVICTIONS] += layer_evictions[hsu_layer];
+            end
             if (layer_pass[hsu_layer]) begin
               pending_ack.push_back(hsu_sequence);
               hsu_state = HSU_WAIT_ACK;
@@ -491,14 +571,17 @@
         void'(start_layer());
       end
       if ((hsu_state == HSU_STRAY || hsu_state == HSU_BEATS)
-          && ((xfer_valid && !xfer_ready) || random_below(100) >= gap_percent)) begin
+          && ((xfer_valid && !xfer_ready)
+              || (scheduled ? beat_due(hsu_layer, hsu_beat, cycle + 1) : random_below(100) >= gap_percent))) begin
         present_beat();
       end else begin
         present_idle();
       end
 
       // drive link ready, with single-cycle stalls and bursts
-      if (link_hold) begin
+      if (scheduled) begin
+        warp_ready <= !link_held(cycle + 1);
+      end else if (link_hold) begin
         warp_ready <= 1'b0;
       end else if (burst_left > 0) begin
         burst_left--;
diff -ruN a/tests/README.rst b/tests/README.rst
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -155,3 +155,87 @@
 ``ICGx1_ASAP7_75t_L`` written from their Liberty functions, and ``FAKERAM``
 for a copy of the platform's ``fakeram_256x64`` model whose write replaces
 the word instead of ORing into it. The sign-off tool supplies both itself.
+
+ECO revision
+------------
+
+The ECO revision's design description builds the bench with the define
+``TRP_ECO_CASES``, which gives the folder of its cases and tells the bench
+that it runs ``trp_eco``. The identity word cannot tell the two revisions
+apart. You write those cases with ``python3 tests/gen_cases.py --eco``, which
+``make eco-cases`` runs in the ECO tree, so they are never committed. Each
+case file holds the transfers of the base case, the model's groups of every
+transfer and, where the model can time the pipe, the beat schedule, the warp
+stream with the cycle of each offer, the cycle of each ``pass_ack`` and the
+link stalls and resets of the phase.
+
+Every warp is checked by the replay of TRP interface, section Warp stream of
+the ECO revision. A warp that is either a starvation close or an eviction
+counts as a starvation close when ``warp{p}_valid`` was low in each of the 18
+cycles before its offer, and as an eviction otherwise. The one case that the
+interface leaves open, an eviction right after the group that gave the warp
+its second quad, lets the evictions counter read one higher than the bench's
+count. Every warp that can only be a starvation close must have those 18
+quiet cycles. The acknowledge bound takes N from the replay.
+
+The model times single-tag quads with the scanner keeping pace
+(``model/trp_model.py``, ``predict_pipe``). For those cases the HSU offers
+each beat in the model's cycle, and the bench fails on a beat taken in another
+cycle, a warp that differs from the model's stream or is offered in another
+cycle, and a ``pass_ack`` in another cycle. Each case counts cycles from its
+own origin, before which both pipes have been idle for at least 16 cycles.
+The evictions counter of a timed case comes from the model. The model's
+self-test also runs the worked cases of the interface's ECO section, and
+checks the replay against the cycle model with the choice loaded at random.
+
+.. list-table:: Runs of the ECO revision
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Plusargs
+     - What the run adds
+   * - every base run
+     - The same stimulus, checked by the replay. ``test=workload`` and
+       ``test=pass_ends`` are timed by the model, so their starvation closes
+       must fall in the model's cycles.
+   * - ``+starve=rule`` (after ``test=pass_ends``)
+     - Four cases. ``starve_count``: the queue empty for 16 cycles ahead of
+       the close, the same with the eighth quad of another warp in the close's
+       cycle, and 15 and 14 cycles, which close nothing. ``starve_pick``: a
+       group that gives an older warp its second quad in the cycle before the
+       close, a group of the chosen warp's tag in that cycle and in the
+       close's cycle, and the chosen warp filled in the cycle before.
+       ``starve_quads``: a warp of one quad that waits 60 cycles and closes
+       only with its second, four warps closed 19 cycles apart on pipe 0 while
+       pipe 1 runs one primitive at full rate. ``starve_pass``: the close in
+       cycle 2 and cycle 1 of a pass end, with the last group filling a warp,
+       as a marker and with the closing warp's tag (``pass_ack`` at N + 4 and
+       N + 3).
+   * - ``+starve=tile_end``
+     - ``starve_tile_end``: the close meets a tile end with a group and with a
+       marker, and a tile end a cycle before the close drops the choice.
+       ``starve_orders``: warps of two quads in every entry close one by one,
+       oldest first, in orders in which every ordered pair of entries is once
+       the chosen entry and the next one (14 transfers at ``OPEN_WARPS`` = 10).
+   * - ``+starve=entries``
+     - ``starve_entries``: every entry open, and a miss in the close's cycle
+       takes the closing entry without an eviction, or a cycle earlier evicts.
+       A warp filled in the close's cycle waits as full, and a tile end that
+       meets a miss with every entry open.
+   * - ``+starve=queue``
+     - ``starve_link``: a warp held on a stalled link delays the close until
+       19 cycles after it leaves, and a stalled link with no warp offered
+       changes nothing. ``starve_reserve``: the queue fills to its 48 rows
+       behind a stalled link with a starvation warp in the output stage, the
+       pass end must still be acknowledged from the reserved rows, and every
+       waiting warp then leaves in consecutive cycles.
+   * - ``+starve=reset``
+     - ``starve_reset``: ``gpu_rst_n`` drops a starvation warp waiting on a
+       stalled link and an open warp, and the first starvation warp after the
+       reset is offered 20 or 21 cycles after the pin rises (r + 18).
+   * - ``+starve=ring``
+     - ``starve_ring``: ``ring_rst_n`` during the count changes nothing.
+
+Each case ends with the counters read over the ring. Both pipes run every
+case with their own timing, so a close on one pipe while the other is busy
+shows that the pipes count apart.
