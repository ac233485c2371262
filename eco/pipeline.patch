diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 11:24:20.540899655 +0000
+++ b/model/README.rst	2026-12-24 14:45:28.092730174 +0000
@@ -85,6 +85,13 @@
 ``pass_ack``. The warp queue is replaced by ``close_ready``, which may take any value in any cycle, so
 the model covers a queue of any depth with any port arbitration.
 
+The model also holds the starvation close of the ECO revision. In any cycle in which the close
+register is empty and a live warp holds enough quads, the model may load the choice register with
+the oldest such warp, and otherwise clears it. This free choice stands for the starvation count and
+the empty queue, which decide only the cycle, so the model covers every timing of the count. The
+close is made in the next cycle if the close register is still empty and no entry is leaving, with
+the terms of the design, so a choice that a close or a tile end made stale is dropped.
+
 .. list-table:: Pipeline model sizes
    :header-rows: 1
 
@@ -106,22 +113,40 @@
    * - Leaders per quad
      - 3
      - 16
+   * - Quads that a starvation close needs
+     - 1
+     - 2
 
 Four tags are needed so that a miss can find every entry live and evict one. Three leaders are
 needed so that, inside a tile of two quads, a warp can fill while the close port is blocked and a
 later miss finds no free entry (the case that separates taking a leaving entry from evicting a live
-one). A stall-free copy of the bin table, fed by the splitter, makes every close at its logical event
-with an always-free port. The model checks:
+one). With two slots a warp of two quads has already closed, so a starvation close takes a warp of
+one quad. Every live warp then qualifies, so this size cannot tell the oldest warp with enough quads
+from the oldest live warp, and a picked warp that gains a quad before its close completes and drops
+the choice. Two copies with three slots cover these cases (see Results). With a threshold of two
+quads, an older warp that gains its second quad in the cycle of the choice is passed over. With a
+threshold of one quad, the picked warp closes with the quad that it gained. In tiles of two quads
+neither copy fills a warp, so neither meets a completion. An earlier form of the model with three
+slots and tiles of three quads did not finish in 900 s, even with two leaders per quad.
+
+A stall-free copy of the bin table takes each group in the cycle in which the bin table takes it,
+and makes every close at its logical event with an always-free port. At each starvation point it
+closes the warp that it chose from its own state when the choice register was loaded. The model
+checks:
 
 - Every close equals the next close of the stall-free table in tag, quad count and quad positions, so
-  every group is in exactly one warp and the close order does not depend on port stalls (review case
-  C6).
+  every group is in exactly one warp and, given the starvation points, the close order does not
+  depend on port stalls (review case C6).
 - No warp of a later tile closes while a warp of an earlier tile is open.
 - At most one close per cycle, no two live entries with one tag, and a strict total age order.
+- A starvation close never stalls a group and never falls while a pass end is pending.
+- The picked entry still holds a warp with enough quads when it closes, and it is never live while
+  another entry is leaving.
 - ``pass_ack`` comes only while the stream waits for it, with every warp of the pass accepted by the
   queue.
 - ``pass_ack`` is high at most 7 + N cycles after the pass-end quad enters S1, N being the warps open
-  at the pass end, whenever ``close_ready`` is high in every cycle of the window, the pass-end quad
+  at the pass end and leaving out a warp that a starvation close takes ahead of the last group,
+  whenever ``close_ready`` is high in every cycle of the window, the pass-end quad
   has at most one tag and the skid register is empty when it heads the FIFO. The window counts the
   cycle in which the quad heads the FIFO as cycle 1.
 - On a ready link without new quads, every cycle lowers a measure of the work left (groups in flight,
@@ -131,8 +156,8 @@
 The pipeline model leaves out the quads behind the FIFO head and S0 to S2 (the transfer model
 covers them), coverage masks, tile numbers and the warp word layout (a warp is its tag, count and the
 rows of its quads), the warp queue's bypass, order, reserve rows and pass window, reset, the counter
-events and the starvation rule of the ECO revision. The acknowledge bound is checked only under the
-conditions above and does not include cycles spent inside the queue.
+events and the starvation count. The acknowledge bound is checked only under the conditions above
+and does not include cycles spent inside the queue.
 
 Rules fixed by the models
 -------------------------
@@ -160,6 +185,10 @@
   moves the remaining live entries behind every leaving entry.
 - A quad without tags that is not the last of its tile pops without a group, even with the skid
   register full.
+- A starvation close goes ahead of the group of its cycle. The picked warp is left out of the match,
+  a miss without a free entry takes its entry and evicts nothing, and a warp that the group completes
+  waits as full and closes in the next cycle. The match term needs no leaving term, because a picked
+  entry with an empty close register is never live while another entry is leaving.
 
 Results
 -------
@@ -180,13 +209,30 @@
      - below 1 s
      - no error
    * - ``pipeline.m``
-     - 3,176,512
-     - 17,946,102
-     - 116 s
+     - 3,191,260
+     - 18,246,688
+     - 180 s
+     - no error
+   * - ``pipeline.m`` with three slots and a threshold of two quads
+     - 3,479,900
+     - 20,105,014
+     - 205 s
+     - no error
+   * - ``pipeline.m`` with three slots and a threshold of one quad
+     - 3,494,758
+     - 20,425,880
+     - 195 s
      - no error
 
+The three-slot runs are copies of ``pipeline.m`` with ``SLOTS`` set to 3, and ``STARVE_QUADS`` set to
+2 in the first, given to ``model/run.sh`` as its arguments. The model without the starvation close
+took 112 s in an earlier run on the same machine. Times vary with the load of the machine, which ran
+other jobs during these runs.
+
 Both models were also run on altered copies to see each check fail once. Each row below gave a trace,
-which is the directed test for the testbench.
+which is the directed test for the testbench. The rows of the first table were run on the models
+without the starvation close, whose stall-free table took each group from the splitter, and were
+not repeated on this copy.
 
 .. list-table:: Altered copies
    :header-rows: 1
@@ -223,3 +269,28 @@
      - pipe does not drain on a ready link
    * - Acknowledge bound lowered to 3 + N
      - pass_ack later than the bound (the worst case found is 4 + N)
+
+.. list-table:: Altered copies of the starvation close
+   :header-rows: 1
+
+   * - Change
+     - Check that failed
+   * - The picked warp stays in the match
+     - the group is appended to the entry that has just closed, and the verifier stops on the read of
+       its undefined quad count
+   * - A warp completed in the cycle of a starvation close closes at once
+     - two closes at one edge
+   * - A miss without a free entry evicts the oldest live warp in the cycle of a starvation close
+     - two closes at one edge
+   * - The stall-free table makes the starvation close after the group of its cycle
+     - close that the stall-free table does not make
+   * - The close does not wait for an empty close register
+     - picked entry without enough quads (a choice made stale by a close)
+   * - The close does not wait for the leaving entries to drain
+     - picked entry without enough quads (a choice made stale by a tile end)
+   * - The choice takes the oldest live warp (three slots, threshold of two quads)
+     - warp differs from the stall-free table
+   * - The stall-free table chooses in the cycle of the close (three slots, threshold of two quads)
+     - warp differs from the stall-free table
+   * - Acknowledge bound lowered to 3 + N
+     - pass_ack later than the bound. With 4 + N the model passes, so the worst case stays 4 + N.
diff -ruN a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m	2026-12-24 11:24:20.540974084 +0000
+++ b/model/pipeline.m	2026-12-24 14:20:05.976625016 +0000
@@ -5,6 +5,9 @@
   SLOTS: 2;
   TAGS: 4;
   ROWS: 2;
+  -- A starvation close takes a warp of at least this many quads, two in the design. A warp of
+  -- two quads has already closed with two slots, so the model takes one.
+  STARVE_QUADS: 1;
   LEADERS: 3;
   CLOSED_DEPTH: OPEN_WARPS + 4;
   RANKS: OPEN_WARPS + 1;
@@ -30,7 +33,7 @@
   WindowCycle: 0..MAX_WINDOW;
   WarpCount: 0..OPEN_WARPS+1;
   Measure: 0..MAX_MEASURE;
-  Action: enum { NO_ACTION, HIT, ALLOCATE, TAKE_LEAVING, EVICT_LIVE };
+  Action: enum { NO_ACTION, HIT, ALLOCATE, TAKE_LEAVING, TAKE_STARVED, EVICT_LIVE };
 
   Quad: record
     leaders: LeaderCount;
@@ -83,7 +86,12 @@
   pass_pending: boolean;
   pass_ack: boolean;
 
-  -- stall-free table fed by the splitter, oldest live warp first
+  -- starvation choice, loaded one cycle ahead of the close
+  pick_valid: boolean;
+  pick: Entry;
+  shadow_pick: Tag;
+
+  -- stall-free table fed with the groups that the bin table takes, oldest live warp first
   shadow_live_count: LiveCount;
   shadow_live: array [LiveIndex] of Warp;
   shadow_closed_count: ClosedCount;
@@ -178,6 +186,47 @@
   error "no oldest live entry";
 end;
 
+function qualifies(entry: Entry): boolean;
+begin
+  return is_live(entry) & table[entry].warp.count >= STARVE_QUADS;
+end;
+
+function any_qualifying(): boolean;
+begin
+  for entry: Entry do
+    if qualifies(entry) then
+      return true;
+    endif;
+  endfor;
+  return false;
+end;
+
+function oldest_qualifying(): Entry;
+var
+  oldest: boolean;
+begin
+  for entry: Entry do
+    if qualifies(entry) then
+      oldest := true;
+      for other: Entry do
+        if other != entry & qualifies(other) & older[other][entry] then
+          oldest := false;
+        endif;
+      endfor;
+      if oldest then
+        return entry;
+      endif;
+    endif;
+  endfor;
+  error "no oldest qualifying entry";
+end;
+
+-- The choice loads only in a cycle with an empty close register, because the queue is then empty.
+function pick_possible(): boolean;
+begin
+  return !close_valid & any_qualifying();
+end;
+
 procedure make_youngest(entry: Entry);
 begin
   for other: Entry do
@@ -317,6 +366,40 @@
   shadow_live_count := shadow_live_count - 1;
 end;
 
+-- Stall-free table: the oldest open warp that holds enough quads, by its tag
+function shadow_choice(): Tag;
+begin
+  for index: LiveIndex do
+    if index < shadow_live_count then
+      if shadow_live[index].count >= STARVE_QUADS then
+        return shadow_live[index].tag;
+      endif;
+    endif;
+  endfor;
+  error "no open warp with enough quads";
+end;
+
+-- Stall-free table: a starvation point closes the warp chosen one cycle before, with every group
+-- appended to it since.
+procedure shadow_starve(tag: Tag);
+var
+  found: boolean;
+  place: LiveIndex;
+begin
+  found := false;
+  for index: LiveIndex do
+    if index < shadow_live_count then
+      if shadow_live[index].tag = tag then
+        found := true;
+        place := index;
+      endif;
+    endif;
+  endfor;
+  assert found "starvation point without the chosen warp open";
+  assert shadow_live[place].count >= STARVE_QUADS "starvation point without a warp to close";
+  shadow_close(place);
+end;
+
 -- Stall-free table: every close happens at its logical event.
 procedure shadow_apply(made: Group);
 var
@@ -375,10 +458,15 @@
   return !source_waiting & head_frees();
 end;
 
-procedure cycle(close_ready: boolean; offer_valid: boolean; offered: Quad);
+procedure cycle(close_ready: boolean; pick_request: boolean; offer_valid: boolean; offered: Quad);
 var
   port_free: boolean;
   leaving_before: boolean;
+  picked: boolean;
+  starve: boolean;
+  chosen: Entry;
+  chosen_tag: Tag;
+  excluded: boolean;
   free_found: boolean;
   free_entry_index: Entry;
   ack_condition: boolean;
@@ -410,6 +498,30 @@
   endfor;
   open_before := valid_count();
 
+  -- A close or a tile end in the cycle of the choice drops it, through close_valid or a leaving entry.
+  picked := pick_valid & !close_valid;
+  starve := picked & !leaving_before;
+  if picked then
+    chosen := pick;
+    chosen_tag := shadow_pick;
+    assert !leaving_before | !is_live(chosen) "picked entry live while an entry is leaving";
+  endif;
+  if starve then
+    assert qualifies(chosen) "picked entry without enough quads";
+    assert !pass_pending "starvation close while a pass end is pending";
+  endif;
+
+  -- The request stands for a starvation count at 15 with the queue still empty. The count decides
+  -- only the cycle, so a request may come in any cycle in which the close register is empty.
+  pick_valid := pick_request & pick_possible();
+  if pick_valid then
+    pick := oldest_qualifying();
+    shadow_pick := shadow_choice();
+  else
+    undefine pick;
+    undefine shadow_pick;
+  endif;
+
   -- check the acknowledge pulse
   if pass_ack then
     assert source_waiting "pass_ack that the HSU does not wait for";
@@ -436,7 +548,11 @@
       matched := false;
       for entry: Entry do
         if is_live(entry) then
-          if table[entry].warp.tag = current.tag then
+          excluded := false;
+          if picked then
+            excluded := entry = chosen;
+          endif;
+          if !excluded & table[entry].warp.tag = current.tag then
             assert !matched "two live entries with one tag";
             matched := true;
             target := entry;
@@ -446,7 +562,7 @@
       if matched then
         action := HIT;
         if table[target].warp.count + 1 = SLOTS then
-          if !leaving_before & port_free then
+          if !leaving_before & !starve & port_free then
             closes_now := true;
             uses_port := true;
           else
@@ -460,6 +576,9 @@
         action := TAKE_LEAVING;
         target := oldest_leaving();
         uses_port := true;
+      elsif starve then
+        action := TAKE_STARVED;
+        target := chosen;
       else
         action := EVICT_LIVE;
         target := oldest_live();
@@ -467,6 +586,7 @@
       endif;
     endif;
     consumed := !uses_port | port_free;
+    assert !starve | consumed "starvation close stalls a group";
   endif;
   drain := port_free & leaving_before & !(consumed & uses_port);
 
@@ -482,7 +602,19 @@
     free_entry(victim);
   endif;
 
+  -- close the picked warp ahead of the group
+  if starve then
+    shadow_starve(chosen_tag);
+    check_close(chosen);
+    free_entry(chosen);
+  endif;
+
   -- update the table with the group
+  -- The stall-free table takes each group when the bin table does, so that both see the
+  -- starvation points at the same place in the group stream.
+  if consumed then
+    shadow_apply(current);
+  endif;
   if consumed & action != NO_ACTION then
     if action = TAKE_LEAVING | action = EVICT_LIVE then
       check_close(target);
@@ -509,9 +641,13 @@
   -- track the pass
   if consumed & current.tile_end & current.pass_end then
     assert !pass_pending "pass end while the previous pass is pending";
+    -- N leaves out a warp that a starvation close takes ahead of the last group.
     window_warps := open_before;
-    if action = ALLOCATE | action = TAKE_LEAVING | action = EVICT_LIVE then
-      window_warps := open_before + 1;
+    if starve then
+      window_warps := window_warps - 1;
+    endif;
+    if action = ALLOCATE | action = TAKE_LEAVING | action = TAKE_STARVED | action = EVICT_LIVE then
+      window_warps := window_warps + 1;
     endif;
   endif;
   pass_pending := (pass_pending & !ack_condition) | (consumed & current.tile_end & current.pass_end);
@@ -553,10 +689,6 @@
       pops := true;
     endif;
   endif;
-  if produced then
-    shadow_apply(made);
-  endif;
-
   -- move the group and skid registers
   group_free := !group_valid | consumed;
   if skid_valid then
@@ -684,6 +816,9 @@
   close_valid := false;
   pass_pending := false;
   pass_ack := false;
+  pick_valid := false;
+  undefine pick;
+  undefine shadow_pick;
   shadow_live_count := 0;
   undefine shadow_live;
   shadow_closed_count := 0;
@@ -693,10 +828,10 @@
   undefine window_warps;
 end;
 
-ruleset close_ready: boolean do
+ruleset close_ready: boolean; pick_request: boolean do
 
 rule "cycle without a new quad"
-  true
+  pick_request -> pick_possible()
 ==>
 var
   quad: Quad;
@@ -707,7 +842,7 @@
     assert shadow_closed_count = 0 "empty pipe owes a close";
   endif;
   undefine quad;
-  cycle(close_ready, false, quad);
+  cycle(close_ready, pick_request, false, quad);
   if close_ready then
     assert before = 0 | drain_measure() < before "pipe does not drain on a ready link";
   endif;
@@ -715,29 +850,30 @@
 
 ruleset pass_end: boolean do
 rule "cycle with a quad without tags"
-  can_offer() & (pass_end -> source_row = ROWS - 1)
+  can_offer() & (pass_end -> source_row = ROWS - 1) & (pick_request -> pick_possible())
 ==>
 begin
-  cycle(close_ready, true, new_quad(0, pass_end));
+  cycle(close_ready, pick_request, true, new_quad(0, pass_end));
 end;
 end;
 
 ruleset first: Tag; pass_end: boolean do
 rule "cycle with a single-tag quad"
-  can_offer() & (pass_end -> source_row = ROWS - 1)
+  can_offer() & (pass_end -> source_row = ROWS - 1) & (pick_request -> pick_possible())
 ==>
 var
   quad: Quad;
 begin
   quad := new_quad(1, pass_end);
   quad.tags[0] := first;
-  cycle(close_ready, true, quad);
+  cycle(close_ready, pick_request, true, quad);
 end;
 end;
 
 ruleset first: Tag; second: Tag; pass_end: boolean do
 rule "cycle with a two-tag quad"
   can_offer() & first != second & (pass_end -> source_row = ROWS - 1)
+  & (pick_request -> pick_possible())
 ==>
 var
   quad: Quad;
@@ -745,14 +881,14 @@
   quad := new_quad(2, pass_end);
   quad.tags[0] := first;
   quad.tags[1] := second;
-  cycle(close_ready, true, quad);
+  cycle(close_ready, pick_request, true, quad);
 end;
 end;
 
 ruleset first: Tag; second: Tag; third: Tag; pass_end: boolean do
 rule "cycle with a three-tag quad"
   can_offer() & first != second & first != third & second != third
-  & (pass_end -> source_row = ROWS - 1)
+  & (pass_end -> source_row = ROWS - 1) & (pick_request -> pick_possible())
 ==>
 var
   quad: Quad;
@@ -761,7 +897,7 @@
   quad.tags[0] := first;
   quad.tags[1] := second;
   quad.tags[2] := third;
-  cycle(close_ready, true, quad);
+  cycle(close_ready, pick_request, true, quad);
 end;
 end;
 
