ECO revision: starvation rule in the reference model and its case generator

diff -ruN a/model/trp_model.py b/model/trp_model.py
--- a/model/trp_model.py
+++ b/model/trp_model.py
@@ -2,6 +2,7 @@
 """TRP warp stream reference model."""
 
 import argparse
+import copy
 import random
 import sys
 
@@ -11,6 +12,12 @@
 QUADS_PER_TILE = 256
 OPEN_WARPS_RANGE = range(6, 11)
 
+# ECO revision
+STARVE_COUNT_TOP = 15
+GROUP_DELAY = 4
+RESET_CYCLES = 40
+RESET_RELEASE = (2, 3)
+
 
 def quad_from_samples(samples):
     """Pack 16 (valid, tag) pairs into a 192-bit quad."""
@@ -120,9 +127,11 @@
         self.live = []
         self.groups = 0
         self.evictions = 0
+        self.last_appended = None
 
     def step(self, group):
         closed = []
+        self.last_appended = None
         if not group.marker:
             self.groups += 1
             match = next((warp for warp in self.live if warp.tag == group.tag), None)
@@ -133,6 +142,7 @@
                 match = Warp(group.tag, group.tile)
                 self.live.append(match)
             match.slots.append((group.position, group.coverage))
+            self.last_appended = match
             if len(match.slots) == SLOTS:
                 self.live.remove(match)
                 closed.append(match)
@@ -141,10 +151,34 @@
             self.live = []
         return closed
 
+    def oldest_two_quads(self, without_last=False):
+        """The oldest open warp with two quads, not counting the last group's quad when without_last is set."""
+        return next((warp for warp in self.live
+                     if len(warp.slots) - (without_last and warp is self.last_appended) >= 2), None)
+
+    def starve(self, without_last=False):
+        """The ECO revision's starvation close of the oldest open warp that holds two quads.
+
+        The bin table makes its choice a cycle ahead, so when it took the last group in the cycle before
+        the close, that group's quad does not count for the choice, and the chosen warp still closes with it.
+        """
+        warp = self.oldest_two_quads(without_last)
+        if warp is not None:
+            self.live.remove(warp)
+        return warp
+
 
-def run_pipe(layers, open_warps):
-    """Map the transfers of one pipe, from reset, to warps and per-layer figures."""
+def run_pipe(layers, open_warps, starve_points=()):
+    """Map the transfers of one pipe, from reset, to warps and per-layer figures.
+
+    starve_points holds the ECO revision's starvation points as (index, without_last) pairs or bare indices
+    into the pipe's group stream, markers included. A point closes its warp ahead of the group with that
+    index, and an index may repeat. without_last tells that the bin table took the group before the point
+    in the cycle before the close.
+    """
     table = BinTable(open_warps)
+    points = [point if isinstance(point, tuple) else (point, False) for point in starve_points]
+    index = 0
     warps = []
     info = []
     for layer in layers:
@@ -153,6 +187,12 @@
         warps_before = len(warps)
         end_closes = 0
         for group in layer_groups(layer):
+            for _, without_last in [point for point in points if point[0] == index]:
+                warp = table.starve(without_last)
+                if warp is None:
+                    raise ValueError(f"starvation point {index} finds no open warp with two quads")
+                warps.append(warp)
+            index += 1
             closed = table.step(group)
             if group.tile_end:
                 end_closes = len(closed)
@@ -174,6 +214,7 @@
         self.entries = [None] * open_warps
         self.order = []
         self.close_register = None
+        self.pick = None
 
     def _leaving(self, index):
         entry = self.entries[index]
@@ -191,9 +232,25 @@
         self.order.remove(index)
         return warp
 
-    def cycle(self, group, close_ready):
-        """Advance one cycle. Return (group consumed, warp accepted by the queue or None)."""
+    def leaving_any(self):
+        return any(self._leaving(index) for index in self.order)
+
+    def oldest_two_quads(self):
+        return next((index for index in self.order
+                     if not self._leaving(index) and len(self.entries[index]["warp"].slots) >= 2), None)
+
+    def cycle(self, group, close_ready, load_pick=False):
+        """Advance one cycle. Return (group consumed, warp accepted by the queue or None, starvation close made).
+
+        load_pick loads the ECO revision's choice register with the oldest open warp that holds two quads at
+        the start of this cycle. A choice closes its entry in the next cycle if the close register is then
+        empty and no entry is leaving, ahead of that cycle's group.
+        """
         accepted = None
+        register_empty = self.close_register is None
+        leaving = self.leaving_any()
+        oldest_leaving = self._oldest(True)
+        candidate = self.oldest_two_quads()
         if self.close_register is not None and close_ready:
             accepted = self.close_register
             self.close_register = None
@@ -201,6 +258,15 @@
         port_used = False
         consumed = False
 
+        # starvation close ahead of the group
+        starved = False
+        if self.pick is not None and register_empty and not leaving:
+            assert self.entries[self.pick] is not None, "the choice lost its entry"
+            self.close_register = self._close(self.pick)
+            port_used = True
+            starved = True
+        self.pick = candidate if load_pick else None
+
         if group is not None:
             plan = None
             match = None
@@ -216,7 +282,7 @@
                     else:
                         plan = ("evict", self._oldest(False))
             needs_port = plan is not None and plan[0] in ("reuse", "evict")
-            if not needs_port or port_free:
+            if not needs_port or (port_free and not port_used):
                 consumed = True
                 if plan is not None:
                     if plan[0] != "allocate":
@@ -243,24 +309,29 @@
                         self.entries[i]["stale"] = True
                     self.order = leaving + live
 
-        if port_free and not port_used:
-            oldest = self._oldest(True)
-            if oldest is not None:
-                self.close_register = self._close(oldest)
-        return consumed, accepted
+        # Drain from the leaving set held at the start of the cycle
+        if port_free and not port_used and oldest_leaving is not None and self.entries[oldest_leaving] is not None:
+            self.close_register = self._close(oldest_leaving)
+        return consumed, accepted, starved
 
     def idle(self):
         return self.close_register is None and not self.order
 
 
-def cycle_run(layers, open_warps, rng, group_gap=0.2, stall=0.5):
-    """Run the cycle model with random bubbles and close-port stalls."""
+def cycle_run(layers, open_warps, rng, group_gap=0.2, stall=0.5, starve=0.0):
+    """Run the cycle model with random bubbles, close-port stalls and, at the given rate, loads of the choice.
+
+    Return the warps accepted by the queue and the starvation points, as (index into the group stream,
+    whether a group was taken in the cycle before).
+    """
     table = CycleBinTable(open_warps)
     groups = [group for layer in layers for group in layer_groups(layer)]
     warps = []
+    points = []
     position = 0
     stall_run = 0
-    while position < len(groups) or not table.idle():
+    took = False
+    while position < len(groups) or not table.idle() or table.pick is not None:
         group = None
         if position < len(groups) and rng.random() >= group_gap:
             group = groups[position]
@@ -269,12 +340,316 @@
         ready = stall_run == 0 and rng.random() >= stall
         if stall_run:
             stall_run -= 1
-        consumed, accepted = table.cycle(group, ready)
+        consumed, accepted, starved = table.cycle(group, ready, rng.random() < starve)
+        if starved:
+            points.append((position, took))
+        took = consumed
         if consumed:
             position += 1
         if accepted is not None:
             warps.append(accepted.word())
-    return warps
+    return warps, points
+
+
+class ReplayError(Exception):
+    pass
+
+
+class Replay:
+    """The ECO revision's stream check.
+
+    Each warp taken from the link is explained by the model's groups under the base rules, or as a
+    starvation close of a candidate: the oldest open warp that holds two quads, or the oldest one without
+    the quad of the last group handled. A warp that nothing explains is an error.
+    """
+
+    def __init__(self, open_warps, groups):
+        self.table = BinTable(open_warps)
+        self.groups = list(groups)
+        self.next = 0
+        self.owed = []
+        self.starved = 0
+        self.ambiguous = 0
+
+    def first_close(self):
+        """The next close that the base rules give from here and the index of its group, or (None, None)."""
+        table = copy.deepcopy(self.table)
+        for index in range(self.next, len(self.groups)):
+            closed = table.step(self.groups[index])
+            if closed:
+                return closed[0].word(), index
+        return None, None
+
+    def take(self, word):
+        while True:
+            if self.owed:
+                expected = self.owed.pop(0)
+                if expected != word:
+                    raise ReplayError(f"warp {describe(word)} where the base rules close {describe(expected)}")
+                return "base"
+            candidates = [self.table.oldest_two_quads(), self.table.oldest_two_quads(True)]
+            candidate = next((warp for warp in candidates if warp is not None and warp.word() == word), None)
+            if candidate is not None:
+                if self.first_close()[0] == word:
+                    self.ambiguous += 1
+                self.table.live.remove(candidate)
+                self.table.last_appended = None
+                self.starved += 1
+                return "starvation"
+            if self.next == len(self.groups):
+                raise ReplayError(f"no group explains warp {describe(word)}")
+            self.owed.extend(warp.word() for warp in self.table.step(self.groups[self.next]))
+            self.next += 1
+
+    def finish(self):
+        while self.next < len(self.groups):
+            self.owed.extend(warp.word() for warp in self.table.step(self.groups[self.next]))
+            self.next += 1
+        if self.owed:
+            raise ReplayError(f"{len(self.owed)} warps were never taken")
+
+
+def describe(word):
+    fields = decode_warp(word)
+    return f"tag {fields['tag']:03x} tile {fields['tile']:03x} count {fields['count']}"
+
+
+class Unpredictable(Exception):
+    pass
+
+
+def beat_offers(layer, start):
+    """Offer cycle of every beat of a transfer whose beat 0 is offered in cycle start."""
+    pauses = layer.get("pauses", {})
+    offers = []
+    cycle = start - 1
+    for beat in range(QUADS_PER_TILE):
+        cycle += 1 + pauses.get(beat, 0)
+        offers.append(cycle)
+    return offers
+
+
+def predict_pipe(layers, open_warps, holds=(), resets=(), release=RESET_RELEASE[0], limit=100000):
+    """Cycle timing of one pipe of the ECO revision, for single-tag quads and a scanner that keeps pace.
+
+    Cycle 0 is the origin of a phase, before which the pipe has been idle with an empty queue for at least
+    16 cycles, so its count stands at the top. Every offered beat is taken at once, and the group of a beat
+    taken in cycle a reaches the bin table in cycle a + 4. A transfer's beat 0 is offered in the cycle given
+    by its "start", else right after the transfer before it, or in the cycle after the pass_ack that the HSU
+    waits for. "pauses" maps a beat to the idle cycles that the HSU leaves before it. holds are (first
+    cycle, length) of link stalls, with length None for a stall that the test ends. resets are the cycles in
+    which gpu_rst_n falls. It rises RESET_CYCLES later, and gpu_clk logic leaves reset release cycles after
+    that.
+
+    The link take, the close register bypass and the two-entry output stage are followed cycle by cycle. A
+    close that would enter the queue macro ends the timing. That is allowed only behind a stall that lasts
+    to the end of the phase, where no starvation close can come, and the stream then follows from the base
+    rules with no cycles.
+    """
+    endless = any(length is None for _, length in holds)
+    hold_end = max([first + (length or 0) for first, length in holds] + [0])
+
+    def held(cycle):
+        return any(first <= cycle and (length is None or cycle < first + length) for first, length in holds)
+
+    table = CycleBinTable(open_warps)
+    stream = BinTable(open_warps)
+    count = STARVE_COUNT_TOP
+    took = False
+    output = []
+    taken = []
+    lost = []
+    points = []
+    arrivals = {}
+    schedule = [None] * len(layers)
+    acks = {}
+    info = [{"end_closes": 0, "groups": 0, "evictions": 0, "warps": 0} for _ in layers]
+    timed_closes = []
+    stream_closes = []
+    stream_log = []
+    group_index = 0
+    current_layer = 0
+    layer_index = 0
+    beat = 0
+    offers = None
+    waiting = None
+    pass_layer = None
+    reset_until = -1
+    untimed = False
+
+    def begin(earliest):
+        nonlocal offers
+        offers = None
+        if layer_index < len(layers):
+            start = layers[layer_index].get("start")
+            if start is None:
+                start = earliest
+            elif start < earliest:
+                raise Unpredictable(f"transfer {layer_index} starts in cycle {start}, before cycle {earliest}")
+            offers = beat_offers(layers[layer_index], start)
+            schedule[layer_index] = offers
+
+    def check_closes():
+        if timed_closes != stream_closes[:len(timed_closes)]:
+            raise Unpredictable("the timed closes differ from the stream")
+
+    begin(0)
+    cycle = 0
+    while True:
+        if cycle > limit:
+            raise Unpredictable("the phase does not end")
+
+        # gpu_rst_n falls: closed warps, open warps and the HSU's transfer are lost
+        if cycle in resets:
+            if untimed:
+                raise Unpredictable("a reset behind a queue backlog")
+            if offers is not None and beat == 0 and offers[0] == cycle:
+                raise Unpredictable("a reset in the cycle of a beat 0")
+            check_closes()
+            lost.extend(word for word, _ in output)
+            lost.extend(stream_closes[len(timed_closes):])
+            if table.close_register is not None:
+                lost.append(table.close_register.word())
+            table = CycleBinTable(open_warps)
+            stream = BinTable(open_warps)
+            timed_closes = []
+            stream_closes = []
+            output = []
+            arrivals = {}
+            pass_layer = None
+            reset_until = cycle + RESET_CYCLES + release
+            took = False
+            if waiting is not None:
+                layer_index = waiting + 1
+                waiting = None
+                beat = 0
+                begin(cycle + RESET_CYCLES + 5)
+            elif beat > 0:
+                layer_index += 1
+                beat = 0
+                begin(cycle + RESET_CYCLES + 5)
+            elif offers is not None and offers[0] < cycle + RESET_CYCLES + 5:
+                raise Unpredictable(f"transfer {layer_index} starts during a reset")
+            count = 0
+        if cycle < reset_until:
+            cycle += 1
+            continue
+
+        # the HSU's beat, taken in the cycle it is offered
+        if waiting is None and offers is not None:
+            if offers[beat] < cycle:
+                raise Unpredictable(f"beat {beat} of transfer {layer_index} missed its cycle")
+            if offers[beat] == cycle:
+                layer = layers[layer_index]
+                groups = split_quad(layer["quads"][beat])
+                if len(groups) > 1:
+                    raise Unpredictable("a quad with several tags")
+                last = beat == QUADS_PER_TILE - 1
+                if groups or last:
+                    tag, coverage = groups[0] if groups else (0, 0)
+                    group = Group(tag, coverage, beat, layer["tile"], last, bool(layer["pass_end"]) and last,
+                                  not groups)
+                    arrivals[cycle + GROUP_DELAY] = (group, layer_index)
+                beat += 1
+                if last:
+                    beat = 0
+                    if layer["pass_end"]:
+                        waiting = layer_index
+                        offers = None
+                    else:
+                        layer_index += 1
+                        begin(cycle + 1)
+
+        group, group_layer = arrivals.pop(cycle, (None, None))
+        busy = bool(output) or untimed or table.close_register is not None
+
+        # link take
+        if output and not held(cycle):
+            taken.append(tuple(output.pop(0)))
+            if output:
+                output[0][1] = cycle + 1
+
+        # a close that meets a full output stage enters the macro, and timing ends
+        if not untimed and table.close_register is not None and len(output) >= 2:
+            if not endless:
+                raise Unpredictable("a close enters the queue macro during a stall that ends")
+            check_closes()
+            untimed = True
+            table = None
+
+        if not untimed:
+            acknowledge = pass_layer is not None and not table.leaving_any()
+            load_pick = count == STARVE_COUNT_TOP and not busy
+            consumed, accepted, starved = table.cycle(group, True, load_pick)
+            if group is not None and not consumed:
+                raise Unpredictable("a group stalls")
+            if starved:
+                points.append((group_index, took))
+                stream_closes.append(stream.starve(took).word())
+                starve_layer = group_layer if group is not None else current_layer
+                info[starve_layer]["warps"] += 1
+                stream_log.append((starve_layer, stream_closes[-1]))
+            if accepted is not None:
+                timed_closes.append(accepted.word())
+                output.append([accepted.word(), cycle + 1 if not output else None])
+            if acknowledge:
+                acks[pass_layer] = cycle + 1
+                if waiting == pass_layer:
+                    layer_index = waiting + 1
+                    waiting = None
+                    begin(cycle + 2)
+                pass_layer = None
+            count = 0 if busy else min(count + 1, STARVE_COUNT_TOP)
+            took = group is not None
+
+        if group is not None:
+            current_layer = group_layer
+            evictions = stream.evictions
+            closed = stream.step(group)
+            stream_closes.extend(warp.word() for warp in closed)
+            stream_log.extend((group_layer, warp.word()) for warp in closed)
+            entry = info[group_layer]
+            entry["groups"] += 0 if group.marker else 1
+            entry["evictions"] += stream.evictions - evictions
+            entry["warps"] += len(closed)
+            if group.tile_end:
+                entry["end_closes"] = len(closed)
+                if group.pass_end:
+                    if untimed and group_layer + 1 < len(layers):
+                        raise Unpredictable("a transfer waits for a pass_ack behind a queue backlog")
+                    pass_layer = None if untimed else group_layer
+            group_index += 1
+
+        cycle += 1
+        settled = untimed or (table.idle() and (endless or not output))
+        finished = layer_index >= len(layers) or (untimed and waiting == len(layers) - 1)
+        if finished and settled and not arrivals and pass_layer is None and cycle > max(hold_end, reset_until):
+            break
+
+    check_closes()
+    if not untimed and timed_closes != stream_closes:
+        raise Unpredictable("the timed closes differ from the stream")
+    expected = taken + [tuple(entry) for entry in output] + [(word, None) for word in stream_closes[len(timed_closes):]]
+    return {"expected": expected, "acks": acks, "schedule": schedule, "points": points, "lost": lost,
+            "info": info, "stream": stream_log}
+
+
+def predict_phase(layers, open_warps, holds=(), resets=()):
+    """predict_pipe for every release delay that the reset synchronizer allows, as (first, last) cycle ranges."""
+    results = [predict_pipe(layers, open_warps, holds, resets, release)
+               for release in (RESET_RELEASE if resets else RESET_RELEASE[:1])]
+    first = results[0]
+    for other in results[1:]:
+        if ([word for word, _ in other["expected"]] != [word for word, _ in first["expected"]]
+                or other["schedule"] != first["schedule"] or set(other["acks"]) != set(first["acks"])):
+            raise Unpredictable("the stream depends on the reset release cycle")
+    expected = []
+    for index, (word, _) in enumerate(first["expected"]):
+        cycles = [result["expected"][index][1] for result in results]
+        expected.append((word, None if None in cycles else (min(cycles), max(cycles))))
+    acks = {layer: (min(result["acks"][layer] for result in results), max(result["acks"][layer] for result in results))
+            for layer in first["acks"]}
+    return dict(first, expected=expected, acks=acks)
 
 
 def random_layer(rng, tile, pass_end, pool, style):
@@ -341,11 +716,109 @@
         layers = [random_layer(rng, rng.randint(0, 4095), rng.random() < 0.3, small_pool,
                                rng.choice(["single", "mixed"])) for _ in range(3)]
         reduced, _ = run_pipe(layers, open_warps)
-        cycled = cycle_run(layers, open_warps, rng)
-        assert reduced == cycled, f"trial {trial}: streams differ"
+        cycled, points = cycle_run(layers, open_warps, rng)
+        assert reduced == cycled and not points, f"trial {trial}: streams differ"
+
+    eco_self_test(rng, pool)
     print("model self-test passed")
 
 
+def eco_layer(items, tile=0x10, pass_end=0, start=None, pauses=None):
+    quads = [single_tag_quad(tag) if tag else 0 for tag in items]
+    quads += [0] * (QUADS_PER_TILE - len(quads))
+    layer = {"tile": tile, "pass_end": pass_end, "quads": quads, "pauses": pauses or {}}
+    if start is not None:
+        layer["start"] = start
+    return layer
+
+
+def offers_of(result):
+    return [cycle for _, cycle in result["expected"]]
+
+
+def eco_self_test(rng, pool):
+    """Check the ECO revision's rule against the worked cases of the interface and the replay check."""
+
+    # a warp held by the link, then three warps of two quads: x + 19, then every 19 cycles
+    layers = [eco_layer([0x30]), eco_layer([0x31, 0x31, 0x32, 0x32, 0x33, 0x33])]
+    result = predict_phase(layers, 8, holds=[(0, 300)])
+    assert offers_of(result) == [(262, 262), (319, 319), (338, 338), (357, 357)], offers_of(result)
+    assert [decode_warp(word)["count"] for word, _ in result["expected"]] == [1, 2, 2, 2]
+
+    # gpu_clk logic leaves reset in cycle r: the warp comes at r + 18, so 20 or 21 cycles after the pin rises
+    result = predict_phase([eco_layer([0x30]), eco_layer([0x34, 0x34], start=75)], 8, resets=[30])
+    assert offers_of(result) == [(90, 91)], offers_of(result)
+
+    # the later of e + 18 and g + 4
+    result = predict_phase([eco_layer([0x35, 0x35], pauses={1: 40})], 8)
+    assert offers_of(result) == [(49, 49)], offers_of(result)
+    result = predict_phase([eco_layer([0x30]), eco_layer([0x35, 0x35])], 8)
+    assert offers_of(result) == [(262, 262), (281, 281)], offers_of(result)
+
+    # a single primitive after an empty queue: the first warp closes at three quads and comes at a + 8
+    result = predict_phase([eco_layer([0x36] * QUADS_PER_TILE)], 8)
+    counts = [decode_warp(word)["count"] for word, _ in result["expected"]]
+    assert offers_of(result)[0] == (9, 9) and counts == [3] + [8] * 31 + [5], counts
+
+    # 16 quiet cycles close, 15 do not: with pause 10 the eighth quad of 0x38 meets the starvation close
+    for pause, closes, offers in ((11, [1, 2, 8], [262, 281, 282]), (10, [1, 2, 8], [262, 281, 282]),
+                                  (9, [1, 8, 2], [262, 280, 299])):
+        layers = [eco_layer([0x30]), eco_layer([0x37, 0x37] + [0x38] * 8, pauses={2: pause})]
+        result = predict_phase(layers, 8)
+        counts = [decode_warp(word)["count"] for word, _ in result["expected"]]
+        assert counts == closes and [cycle for cycle, _ in offers_of(result)] == offers, (pause, offers_of(result))
+
+    # a starvation close in cycle 2 of a pass end whose last group fills a warp: pass_ack at N + 4, N = 1
+    pass_end = eco_layer([0x41, 0x41, 0, 0, 0] + [0x40] * 232 + [0x42] * 7 + [0] * 11 + [0x42], pass_end=1)
+    result = predict_phase([eco_layer([0x30]), pass_end], 8)
+    last = result["schedule"][1][255]
+    tail = [(decode_warp(word)["tag"], decode_warp(word)["count"], cycle) for word, cycle in result["expected"][-2:]]
+    assert tail == [(0x41, 2, (last + 6, last + 6)), (0x42, 8, (last + 7, last + 7))], tail
+    assert result["acks"] == {1: (last + 7, last + 7)} and result["info"][1]["end_closes"] == 1
+
+    # replay against the cycle model with starvation requests
+    for trial in range(40):
+        open_warps = rng.choice(list(OPEN_WARPS_RANGE))
+        small_pool = pool[:rng.randint(2, 14)]
+        layers = [random_layer(rng, rng.randint(0, 4095), rng.random() < 0.3, small_pool,
+                               rng.choice(["single", "mixed"])) for _ in range(3)]
+        cycled, points = cycle_run(layers, open_warps, rng, starve=0.1)
+        reduced, _ = run_pipe(layers, open_warps, points)
+        assert reduced == cycled, f"trial {trial}: streams with starvation points differ"
+        groups = [group for layer in layers for group in layer_groups(layer)]
+        replay = Replay(open_warps, groups)
+        kinds = [replay.take(word) for word in cycled]
+        replay.finish()
+        assert kinds.count("starvation") >= len(points) - replay.ambiguous, f"trial {trial}"
+
+        # a warp left out, a warp taken twice or a quad dropped must be found
+        for broken in broken_streams(cycled, rng):
+            replay = Replay(open_warps, groups)
+            try:
+                for word in broken:
+                    replay.take(word)
+                replay.finish()
+            except ReplayError:
+                continue
+            raise AssertionError(f"trial {trial}: replay took a broken stream")
+
+
+def broken_streams(stream, rng):
+    if len(stream) < 2:
+        return []
+    index = rng.randrange(len(stream) - 1)
+    fields = decode_warp(stream[index])
+    shorter = list(stream)
+    if fields["count"] > 1:
+        slots = fields["slots"][:-1]
+        warp = Warp(fields["tag"], fields["tile"])
+        warp.slots = slots
+        shorter[index] = warp.word()
+    else:
+        del shorter[index]
+    return [stream[:index] + stream[index + 1:], stream[:index + 1] + stream[index:], shorter]
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -9,10 +9,11 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
-from trp_model import (OPEN_WARPS_RANGE, QUADS_PER_TILE, quad_from_samples, quad_samples,  # noqa: E402
-                       run_pipe, single_tag_quad)
+from trp_model import (OPEN_WARPS_RANGE, QUADS_PER_TILE, Unpredictable, layer_groups, predict_phase,  # noqa: E402
+                       quad_from_samples, quad_samples, run_pipe, single_tag_quad)
 
 COMMAND = "python3 tests/gen_cases.py"
+ECO_COMMAND = "python3 tests/gen_cases.py --eco"
 
 
 def layer(tile, pass_end, quads, stray=0, midfirst=0):
@@ -455,17 +456,326 @@
     return pipes
 
 
+# ECO revision: the starvation rule
+#
+# A directed case is one phase of the testbench. Its cycles count from the phase origin, before which the
+# pipe has been idle for at least 16 cycles, so its first warp of two quads closes at once. Tags 0 stand for
+# empty quads.
+
+def directed(tile, items, pass_end=0, start=None, pauses=None):
+    quads = [single_tag_quad(tag) if tag else 0 for tag in items]
+    assert len(quads) <= QUADS_PER_TILE
+    quads += [0] * (QUADS_PER_TILE - len(quads))
+    item = layer(tile, pass_end, quads)
+    item["pauses"] = dict(pauses or {})
+    if start is not None:
+        item["start"] = start
+    return item
+
+
+def opener(tag):
+    """Two quads of one tag, which close in cycle 7 and leave the queue empty from cycle 10."""
+    return [tag, tag]
+
+
+def stream_to(tag, first, last):
+    """Quads of one primitive from beat first that close a full warp at beat last, and leave none open."""
+    count = last - first + 1
+    assert count % 8 == 0
+    return [tag] * count
+
+
+def case_starve_pick(open_warps):
+    # The choice is made a cycle ahead. The opener's close leaves the queue empty from cycle 10, so the
+    # starvation close comes in cycle 26 from the choice of cycle 25. Pipe 0: a group in cycle 25 gives
+    # an older warp its second quad, and the younger warp chosen before closes; then the chosen warp meets
+    # a group of its own tag in cycle 26, which opens a new warp. Pipe 1: the chosen warp takes its eighth
+    # quad in cycle 25 and closes as full, so no starvation close comes in cycle 26; then the chosen warp
+    # takes a fourth quad in cycle 25 and closes with it.
+    return {0: [directed(0xB20, opener(0x3D0) + [0x3D1, 0x3D2, 0x3D2, 0x3D1], pauses={5: 16}),
+                directed(0xB21, opener(0x3D3) + [0x3D4, 0x3D4, 0x3D4], pauses={4: 18}, start=400)],
+            1: [directed(0xB30, opener(0x3E0) + [0x3E1] * 7 + [0x3E2, 0x3E2, 0x3E1], pauses={11: 10}),
+                directed(0xB31, opener(0x3E3) + [0x3E4] * 4, pauses={5: 16}, start=400)]}
+
+
+def case_starve_count(open_warps):
+    # The last close before the quiet run is the opener's, so the queue is empty from cycle 10 and a
+    # starvation close can come in cycle 26. The eighth quad of the second primitive reaches the bin table in
+    # cycle 15 + pause: pause 12 leaves 16 empty cycles ahead of cycle 26, pause 11 meets the starvation close
+    # with that eighth quad, and pauses 10 and 9 end the run one and two cycles short.
+    def item(tile, base, pause, start=None):
+        return directed(tile, opener(base) + [base + 1, base + 1] + [base + 2] * 8, pauses={4: pause}, start=start)
+    return {0: [item(0xA00, 0x100, 12), item(0xA01, 0x110, 11, 300)],
+            1: [item(0xA10, 0x120, 10), item(0xA11, 0x130, 9, 300)]}
+
+
+def case_starve_quads(open_warps):
+    # Pipe 0: a warp of one quad waits 60 cycles and closes only with its second quad, then four warps of
+    # two quads close 19 cycles apart, oldest first, and a warp of one quad is left for the tile end.
+    # Pipe 1: a single primitive at full rate, whose first warp closes at two quads.
+    quads = [0x140] + [0x140] + [0x141, 0x142, 0x143, 0x144] * 2 + [0x145]
+    return {0: [directed(0xA20, quads, pauses={1: 60})],
+            1: [directed(0xA30, [0x150] * QUADS_PER_TILE)]}
+
+
+def pass_end_items(base, last_close, tail, last):
+    """An opener, a warp of two quads, full warps that end at beat last_close, tail quads, and beat 255."""
+    items = opener(base) + [base + 1, base + 1] + [0] * (last_close % 8 - 3)
+    items += stream_to(base + 2, len(items), last_close) + tail
+    items += [0] * (QUADS_PER_TILE - 1 - len(items)) + [last]
+    return items
+
+
+def case_starve_pass(open_warps):
+    # The full warps end 19 beats ahead of the starvation close. Pipe 0 closes the warp of two quads in cycle
+    # 2 of the pass end, while the last group fills the warp of seven quads (N = 1, pass_ack at N + 4), and
+    # then in cycle 2 with a marker as the last group (N = 0). Pipe 1 closes it in cycle 1 ahead of a last
+    # group that fills a warp (N = 1, pass_ack at N + 3), and then in cycle 2 while the last group has the
+    # closing warp's tag and opens a new warp (N = 1).
+    return {0: [directed(0xA40, pass_end_items(0x160, 236, [0x163] * 7, 0x163), 1),
+                directed(0xA41, pass_end_items(0x170, 236, [], 0), 1)],
+            1: [directed(0xA50, pass_end_items(0x180, 235, [0x183] * 7, 0x183), 1),
+                directed(0xA51, pass_end_items(0x190, 236, [], 0x191), 1)]}
+
+
+def case_starve_tile_end(open_warps):
+    # The starvation close meets the tile end: pipe 0 with a group of a new tag, pipe 1 with a marker. The
+    # warps still open then close one a cycle, oldest first, from the next cycle. In the third transfer the
+    # tile end comes a cycle before the starvation close, whose choice it turns into a leaving warp.
+    def items(base, last, last_close=236):
+        return pass_end_items(base, last_close, [base + 3, base + 3, base + 3, base + 4], last)
+    return {0: [directed(0xA60, items(0x1A0, 0x1A5)), directed(0xA61, items(0x1B0, 0), start=600),
+                directed(0xA62, items(0x1E0, 0x1E5, 237), start=1200)],
+            1: [directed(0xA70, items(0x1C0, 0)), directed(0xA71, items(0x1D0, 0x1D5), start=600),
+                directed(0xA72, items(0x1F0, 0, 237), start=1200)]}
+
+
+def starve_order_layer(order, base, tile):
+    """Warps of two quads in every entry, in the given age order, which then close one by one, oldest first.
+
+    Placeholders take the entries in index order, and each one in turn fills and closes, so that a new warp
+    takes its entry, as in age_order_layer. The closes every eight cycles keep the queue busy until every
+    new warp has its second quad. The HSU then pauses, and the starvation closes take the new warps in the
+    given order, 19 cycles apart, so every ordered pair of entries is once the chosen and the next choice.
+    """
+    count = len(order)
+    placeholder = [base + entry for entry in range(count)]
+    items = opener(base + 0x30) + placeholder
+    for position, entry in enumerate(order):
+        items += [placeholder[entry]] * 7 + [base + count + position]
+    items += [base + count + position for position in range(count)]
+    pauses = {QUADS_PER_TILE - 1: 20 * count}
+    items += [0] * (QUADS_PER_TILE - len(items))
+    return directed(tile, items, pauses=pauses)
+
+
+def case_starve_orders(open_warps):
+    pipes = {}
+    for pipe in range(2):
+        orders = age_orders(open_warps)
+        if pipe:
+            orders = [list(reversed(order)) for order in orders]
+        pipes[pipe] = [starve_order_layer(order, 0x400 + 0x40 * pipe + 0x80 * (index % 4), 0xB40 + 0x10 * pipe + index)
+                       for index, order in enumerate(orders)]
+    return pipes
+
+
+def every_entry_items(base, open_warps, early, fill=False):
+    """Every entry open as the starvation close comes, and a miss, or the eighth quad of a warp, in its cycle.
+
+    The full warps end at beat 28, so the starvation close comes 19 cycles after beat 28 is taken. The warp
+    of two quads is the oldest entry, and the others hold one quad, or seven for the one to fill. With early
+    set the group comes a cycle before the close, evicts the oldest entry and restarts the count.
+    """
+    others = [base + 0x10 + index for index in range(open_warps - 1)]
+    items = opener(base) + [base + 1, base + 1, 0] + stream_to(base + 2, 5, 28) + others
+    if fill:
+        items += [others[-1]] * 6
+    pause = 18 - (len(items) - 29) - (1 if early else 0)
+    pauses = {len(items): pause}
+    items += [others[-1] if fill else base + 0x30]
+    return items, pauses
+
+
+def case_starve_entries(open_warps):
+    # Pipe 0 takes the closing warp's entry for a miss while every entry is open, then fills a warp in the
+    # cycle of a starvation close, which waits a cycle as full. Pipe 1 misses a cycle before the close,
+    # which evicts the oldest entry instead, and then takes the closing entry at a tile end.
+    first, first_pauses = every_entry_items(0x200, open_warps, False)
+    second, second_pauses = every_entry_items(0x240, open_warps, False, fill=True)
+    early, early_pauses = every_entry_items(0x280, open_warps, True)
+    others = [0x2C0 + 0x10 + index for index in range(open_warps - 1)]
+    tile_end = opener(0x2C0) + [0x2C1, 0x2C1, 0] + stream_to(0x2C2, 5, 236) + others
+    tile_end += [0] * (QUADS_PER_TILE - 1 - len(tile_end)) + [0x2F0]
+    return {0: [directed(0xA80, first, pauses=first_pauses), directed(0xA81, second, pauses=second_pauses, start=600)],
+            1: [directed(0xA90, early, pauses=early_pauses), directed(0xA91, tile_end, start=600)]}
+
+
+def case_starve_link(open_warps):
+    # Pipe 0: the opener's warp waits on a stalled link until cycle 60, and the warp of two quads behind
+    # it closes 19 cycles after it leaves. Pipe 1: the link is stalled with no warp offered, which changes
+    # nothing, until the starvation warp is offered and waits on it.
+    return {0: [directed(0xAA0, opener(0x300) + [0x301, 0x301, 0x302, 0x302])],
+            1: [directed(0xAB0, [0] * 10 + [0x311, 0x311, 0x312, 0x312])]}
+
+
+STARVE_HOLDS = {"starve_link": {0: [(0, 60)], 1: [(5, 35)]},
+                "starve_reserve": {0: [(0, None)], 1: [(12, None)]},
+                "starve_reset": {0: [(0, 100)], 1: []}}
+STARVE_RESETS = {"starve_reset": [40]}
+STARVE_RING_RESETS = {"starve_ring": [12]}
+
+
+def case_starve_reserve(open_warps):
+    # The queue fills behind a stalled link up to its 48 rows outside a pass window, with one more close
+    # waiting in the close register. On pipe 0 the opener's starvation warp waits in the output stage. The
+    # open warps then take a second quad each, and the pass end closes them into the reserved rows.
+    def items(base, evictions):
+        cycling = [base + (index % 11) for index in range(open_warps + evictions)]
+        still_open = cycling[-open_warps:]
+        quads = opener(base + 0x30) + cycling + still_open
+        return quads + [0] * (QUADS_PER_TILE - 1 - len(quads)) + [still_open[0]]
+    return {0: [directed(0xAC0, items(0x340, 50), 1)], 1: [directed(0xAD0, items(0x3C0, 51), 1)]}
+
+
+def case_starve_reset(open_warps):
+    # gpu_rst_n falls in cycle 40. Pipe 0 loses the starvation warp that waits on its stalled link, and
+    # pipe 1 loses an open warp. After the reset the count starts again from 0.
+    return {0: [directed(0xAE0, opener(0x380)), directed(0xAE1, [0x381, 0x381], start=85)],
+            1: [directed(0xAF0, opener(0x390) + [0x391, 0x391, 0x392]),
+                directed(0xAF1, [0x393, 0x393], start=85, pauses={1: 20})]}
+
+
+def case_starve_ring(open_warps):
+    # ring_rst_n is low from cycle 12 for 40 ns while both counts run.
+    return {0: [directed(0xB00, opener(0x3A0) + [0x3A1, 0x3A1, 0x3A2, 0x3A2])],
+            1: [directed(0xB10, opener(0x3B0) + [0x3B1, 0, 0, 0, 0x3B1, 0x3B2, 0x3B2])]}
+
+
+ECO_CASES = {
+    "starve_pick": case_starve_pick,
+    "starve_count": case_starve_count,
+    "starve_quads": case_starve_quads,
+    "starve_pass": case_starve_pass,
+    "starve_tile_end": case_starve_tile_end,
+    "starve_orders": case_starve_orders,
+    "starve_entries": case_starve_entries,
+    "starve_link": case_starve_link,
+    "starve_reserve": case_starve_reserve,
+    "starve_reset": case_starve_reset,
+    "starve_ring": case_starve_ring,
+}
+
+# base cases whose timing the model predicts in the ECO revision: single-tag quads and a ready link
+PREDICTED = ("workload", "pass_ends")
+
+
+def group_lines(pipes):
+    """The model's groups of each transfer: 'g N TAG COVERAGE POSITION' for N groups of one tag and coverage
+    at consecutive positions, 'm POSITION' for a marker."""
+    lines = []
+    for pipe in sorted(pipes):
+        lines.append(f"pipe {pipe} {len(pipes[pipe])}")
+        for item in pipes[pipe]:
+            body = []
+            for group in layer_groups(item):
+                if group.marker:
+                    body.append(["m", group.position])
+                elif (body and body[-1][0] == "g" and body[-1][2:4] == [group.tag, group.coverage]
+                      and body[-1][4] + body[-1][1] == group.position):
+                    body[-1][1] += 1
+                else:
+                    body.append(["g", 1, group.tag, group.coverage, group.position])
+            lines.append(f"layer {len(body)}")
+            lines.extend(f"m {entry[1]:x}" if entry[0] == "m"
+                         else f"g {entry[1]} {entry[2]:x} {entry[3]:x} {entry[4]:x}" for entry in body)
+    return lines
+
+
+def predictions(name, pipes, open_warps):
+    holds = STARVE_HOLDS.get(name, {})
+    return {pipe: predict_phase(pipes[pipe], open_warps, holds.get(pipe, []), STARVE_RESETS.get(name, []))
+            for pipe in sorted(pipes)}
+
+
+def predicted_sections(name, pipes, open_warps):
+    """info, warps, schedule, expect and events of a case whose timing the model predicts."""
+    results = predictions(name, pipes, open_warps)
+    info, warps, schedule, expect = [], [], [], []
+    for pipe, result in results.items():
+        layers = pipes[pipe]
+        info.append(f"pipe {pipe} {len(layers)}")
+        warps.append(f"pipe {pipe} {len(layers)}")
+        schedule.append(f"pipe {pipe} {len(layers)}")
+        for index, entry in enumerate(result["info"]):
+            info.append(f"info {entry['end_closes']} {entry['groups']} {entry['evictions']} {entry['warps']}")
+            words = [word for number, word in result["stream"] if number == index]
+            warps.append(f"layer {len(words)}")
+            warps.extend(f"{word >> 192:x} {word & ((1 << 192) - 1):x}" for word in words)
+            offers = result["schedule"][index]
+            runs = [(beat, cycle) for beat, cycle in enumerate(offers) if beat == 0 or cycle != offers[beat - 1] + 1]
+            schedule.append(f"layer {len(runs)}")
+            schedule.extend(f"b {beat} {cycle}" for beat, cycle in runs)
+        expect.append(f"pipe {pipe} {len(result['expected'])} {len(result['acks'])}")
+        for word, cycles in result["expected"]:
+            first, last = cycles if cycles else (-1, -1)
+            expect.append(f"w {first} {last} {word >> 192:x} {word & ((1 << 192) - 1):x}")
+        expect.extend(f"a {layer} {first} {last}" for layer, (first, last) in sorted(result["acks"].items()))
+    events = []
+    for pipe, holds in sorted(STARVE_HOLDS.get(name, {}).items()):
+        events.extend(f"hold {pipe} {first} {-1 if length is None else length}" for first, length in holds)
+    events.extend(f"gpu_reset {cycle}" for cycle in STARVE_RESETS.get(name, []))
+    events.extend(f"ring_reset {cycle}" for cycle in STARVE_RING_RESETS.get(name, []))
+    return {"info": info, "warps": warps, "schedule": schedule, "expect": expect,
+            "events": [f"count {len(events)}"] + events}
+
+
+def write_eco_case(name, build, folder):
+    predicted = name in ECO_CASES or name in PREDICTED
+    sections = {key: [] for key in ("stimulus", "info", "warps", "groups", "schedule", "expect", "events")}
+    for open_warps in OPEN_WARPS_RANGE:
+        pipes = build(open_warps)
+        sections["stimulus"].append((open_warps, stimulus_lines(pipes)))
+        sections["groups"].append((open_warps, group_lines(pipes)))
+        if predicted:
+            for key, body in predicted_sections(name, pipes, open_warps).items():
+                sections[key].append((open_warps, body))
+        else:
+            sections["info"].append((open_warps, info_lines(pipes, open_warps)))
+            sections["warps"].append((open_warps, warp_lines(pipes, open_warps)))
+    lines = [f"# generated by {ECO_COMMAND}, do not edit", f"case {name}"]
+    for section, blocks in sections.items():
+        for low, high, body in ranges(blocks):
+            lines.append(f"{section} {low} {high}")
+            lines.extend(body)
+    lines.append("end")
+    path = os.path.join(folder, f"{name}.txt")
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines) + "\n")
+    return path
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
+    parser.add_argument("--out", help="folder for the case files (default tests/cases, or tests/cases/eco with --eco)")
+    parser.add_argument("--eco", action="store_true", help="write the cases of the ECO revision")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     arguments = parser.parse_args()
-    os.makedirs(arguments.out, exist_ok=True)
-    for name in arguments.names or CASES:
-        path = write_case(name, CASES[name], arguments.out)
+    cases = dict(CASES, **ECO_CASES) if arguments.eco else CASES
+    folder = arguments.out or os.path.join(ROOT, "tests", "cases", "eco" if arguments.eco else "")
+    os.makedirs(folder, exist_ok=True)
+    for name in arguments.names or cases:
+        if arguments.eco:
+            try:
+                path = write_eco_case(name, cases[name], folder)
+            except Unpredictable as error:
+                print(f"gen_cases: {name}: the model cannot time this case: {error}")
+                return 1
+        else:
+            path = write_case(name, cases[name], folder)
         for open_warps in OPEN_WARPS_RANGE:
             again = read_stimulus(path, open_warps)
-            original = CASES[name](open_warps)
+            original = cases[name](open_warps)
             for pipe in original:
                 assert run_pipe(original[pipe], open_warps)[0] == run_pipe(again[pipe], open_warps)[0], path
         print(f"wrote {os.path.relpath(path, ROOT)} ({os.path.getsize(path) // 1024} KiB)")
