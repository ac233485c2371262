#!/usr/bin/env python3
"""TRP warp stream reference model."""

import argparse
import random
import sys

SAMPLES = 16
SLOTS = 8
TAG_BITS = 11
QUADS_PER_TILE = 256
OPEN_WARPS_RANGE = range(6, 11)


def quad_from_samples(samples):
    """Pack 16 (valid, tag) pairs into a 192-bit quad."""
    value = 0
    for index, (valid, tag) in enumerate(samples):
        field = (int(bool(valid)) << TAG_BITS) | (tag & 0x7FF)
        value |= field << (12 * index)
    return value


def quad_samples(quad):
    samples = []
    for index in range(SAMPLES):
        field = (quad >> (12 * index)) & 0xFFF
        samples.append((field >> TAG_BITS, field & 0x7FF))
    return samples


def single_tag_quad(tag, mask=0xFFFF):
    return quad_from_samples([((mask >> s) & 1, tag if (mask >> s) & 1 else 0) for s in range(SAMPLES)])


def split_quad(quad):
    """Return the tag groups of a quad as (tag, coverage), by ascending leader sample."""
    samples = quad_samples(quad)
    groups = []
    for i, (valid, tag) in enumerate(samples):
        if not valid:
            continue
        if any(samples[j][0] and samples[j][1] == tag for j in range(i)):
            continue
        coverage = 0
        for j, (other_valid, other_tag) in enumerate(samples):
            if other_valid and other_tag == tag:
                coverage |= 1 << j
        groups.append((tag, coverage))
    return groups


class Group:
    __slots__ = ("tag", "coverage", "position", "tile", "tile_end", "pass_end", "marker")

    def __init__(self, tag, coverage, position, tile, tile_end, pass_end, marker):
        self.tag = tag
        self.coverage = coverage
        self.position = position
        self.tile = tile
        self.tile_end = tile_end
        self.pass_end = pass_end
        self.marker = marker


def layer_groups(layer):
    """Group stream of one transfer, in scanner order."""
    quads = layer["quads"]
    assert len(quads) == QUADS_PER_TILE
    for row, quad in enumerate(quads):
        groups = split_quad(quad)
        last = row == QUADS_PER_TILE - 1
        if not groups:
            if last:
                yield Group(0, 0, row, layer["tile"], True, layer["pass_end"], True)
            continue
        for index, (tag, coverage) in enumerate(groups):
            end = last and index == len(groups) - 1
            yield Group(tag, coverage, row, layer["tile"], end, layer["pass_end"] and end, False)


class Warp:
    __slots__ = ("tag", "tile", "slots")

    def __init__(self, tag, tile):
        self.tag = tag
        self.tile = tile
        self.slots = []

    def word(self):
        value = 0
        for k, (position, coverage) in enumerate(self.slots):
            value |= ((coverage << 8) | position) << (24 * k)
        value |= self.tag << 192
        value |= len(self.slots) << 203
        value |= self.tile << 207
        return value


def decode_warp(word):
    count = (word >> 203) & 0xF
    slots = []
    for k in range(count):
        field = (word >> (24 * k)) & 0xFFFFFF
        slots.append((field & 0xFF, field >> 8))
    return {"tag": (word >> 192) & 0x7FF, "count": count, "tile": (word >> 207) & 0xFFF, "slots": slots}


class BinTable:
    """Bin table reduced to its close events.

    A warp leaves the live set when it fills, when it is evicted, or at a tile end. Free and
    leaving entries together always number OPEN_WARPS minus the live ones, and leaving entries
    close in the order in which they left the live set, so the close order is that order and
    does not depend on when the close port is free.
    """

    def __init__(self, open_warps):
        self.open_warps = open_warps
        self.live = []
        self.groups = 0
        self.evictions = 0

    def step(self, group):
        closed = []
        if not group.marker:
            self.groups += 1
            match = next((warp for warp in self.live if warp.tag == group.tag), None)
            if match is None:
                if len(self.live) == self.open_warps:
                    closed.append(self.live.pop(0))
                    self.evictions += 1
                match = Warp(group.tag, group.tile)
                self.live.append(match)
            match.slots.append((group.position, group.coverage))
            if len(match.slots) == SLOTS:
                self.live.remove(match)
                closed.append(match)
        if group.tile_end:
            closed.extend(self.live)
            self.live = []
        return closed


def run_pipe(layers, open_warps):
    """Map the transfers of one pipe, from reset, to warps and per-layer figures."""
    table = BinTable(open_warps)
    warps = []
    info = []
    for layer in layers:
        groups_before = table.groups
        evictions_before = table.evictions
        warps_before = len(warps)
        end_closes = 0
        for group in layer_groups(layer):
            closed = table.step(group)
            if group.tile_end:
                end_closes = len(closed)
            warps.extend(closed)
        info.append({
            "end_closes": end_closes,
            "groups": table.groups - groups_before,
            "evictions": table.evictions - evictions_before,
            "warps": len(warps) - warps_before,
        })
    return [warp.word() for warp in warps], info


class CycleBinTable:
    """Cycle model of the bin table close rules, used to check the reduced model."""

    def __init__(self, open_warps):
        self.open_warps = open_warps
        self.entries = [None] * open_warps
        self.order = []
        self.close_register = None

    def _leaving(self, index):
        entry = self.entries[index]
        return entry is not None and (entry["stale"] or entry["full"])

    def _oldest(self, leaving):
        for index in self.order:
            if self._leaving(index) == leaving:
                return index
        return None

    def _close(self, index):
        warp = self.entries[index]["warp"]
        self.entries[index] = None
        self.order.remove(index)
        return warp

    def cycle(self, group, close_ready):
        """Advance one cycle. Return (group consumed, warp accepted by the queue or None)."""
        accepted = None
        if self.close_register is not None and close_ready:
            accepted = self.close_register
            self.close_register = None
        port_free = self.close_register is None
        port_used = False
        consumed = False

        if group is not None:
            plan = None
            match = None
            if not group.marker:
                match = next((i for i in self.order
                              if not self._leaving(i) and self.entries[i]["warp"].tag == group.tag), None)
                if match is None:
                    free = next((i for i in range(self.open_warps) if self.entries[i] is None), None)
                    if free is not None:
                        plan = ("allocate", free)
                    elif self._oldest(True) is not None:
                        plan = ("reuse", self._oldest(True))
                    else:
                        plan = ("evict", self._oldest(False))
            needs_port = plan is not None and plan[0] in ("reuse", "evict")
            if not needs_port or port_free:
                consumed = True
                if plan is not None:
                    if plan[0] != "allocate":
                        self.close_register = self._close(plan[1])
                        port_used = True
                    match = plan[1]
                    self.entries[match] = {"warp": Warp(group.tag, group.tile), "stale": False, "full": False}
                    self.order.append(match)
                if match is not None:
                    warp = self.entries[match]["warp"]
                    warp.slots.append((group.position, group.coverage))
                    if len(warp.slots) == SLOTS:
                        if self._oldest(True) is None and port_free and not port_used:
                            self.close_register = self._close(match)
                            port_used = True
                        else:
                            self.entries[match]["full"] = True
                            self.order.remove(match)
                            self.order.append(match)
                if group.tile_end:
                    leaving = [i for i in self.order if self._leaving(i)]
                    live = [i for i in self.order if not self._leaving(i)]
                    for i in live:
                        self.entries[i]["stale"] = True
                    self.order = leaving + live

        if port_free and not port_used:
            oldest = self._oldest(True)
            if oldest is not None:
                self.close_register = self._close(oldest)
        return consumed, accepted

    def idle(self):
        return self.close_register is None and not self.order


def cycle_run(layers, open_warps, rng, group_gap=0.2, stall=0.5):
    """Run the cycle model with random bubbles and close-port stalls."""
    table = CycleBinTable(open_warps)
    groups = [group for layer in layers for group in layer_groups(layer)]
    warps = []
    position = 0
    stall_run = 0
    while position < len(groups) or not table.idle():
        group = None
        if position < len(groups) and rng.random() >= group_gap:
            group = groups[position]
        if stall_run == 0 and rng.random() < 0.05:
            stall_run = rng.randint(1, 80)
        ready = stall_run == 0 and rng.random() >= stall
        if stall_run:
            stall_run -= 1
        consumed, accepted = table.cycle(group, ready)
        if consumed:
            position += 1
        if accepted is not None:
            warps.append(accepted.word())
    return warps


def random_layer(rng, tile, pass_end, pool, style):
    quads = []
    current = rng.choice(pool)
    for row in range(QUADS_PER_TILE):
        if rng.random() < 0.15:
            current = rng.choice(pool)
        if style == "single" or rng.random() < 0.6:
            mask = 0xFFFF if rng.random() < 0.7 else rng.randint(0, 0xFFFF)
            quads.append(single_tag_quad(current, mask))
        else:
            tags = [rng.choice(pool) for _ in range(rng.randint(1, 16))]
            samples = [(rng.random() < 0.9, rng.choice(tags)) for _ in range(SAMPLES)]
            quads.append(quad_from_samples(samples))
    return {"tile": tile, "pass_end": pass_end, "quads": quads}


def self_test():
    """Check the reduced model on worked cases and against the cycle model."""
    print("model self-test")

    # split a mixed quad
    quad = quad_from_samples([(1, 5), (1, 7), (0, 5), (1, 5)] + [(1, 9)] * 12)
    assert split_quad(quad) == [(5, 0b1001), (7, 0b0010), (9, 0xFFF0)], split_quad(quad)
    assert split_quad(0) == []

    # one tile of one primitive gives 32 full warps
    layer = {"tile": 3, "pass_end": 1, "quads": [single_tag_quad(4)] * QUADS_PER_TILE}
    warps, info = run_pipe([layer], 8)
    assert len(warps) == 32 and info[0]["end_closes"] == 1
    fields = decode_warp(warps[1])
    assert fields == {"tag": 4, "count": 8, "tile": 3, "slots": [(p, 0xFFFF) for p in range(8, 16)]}

    # empty last quad gives a marker, which closes the open warps
    quads = [single_tag_quad(1)] * 3 + [0] * 253
    warps, info = run_pipe([{"tile": 1, "pass_end": 0, "quads": quads}], 8)
    assert len(warps) == 1 and decode_warp(warps[0])["count"] == 3 and info[0]["groups"] == 3

    # second review case C6 with OPEN_WARPS 8
    names = {name: index + 100 for index, name in enumerate("SSSSXFABCDEGH")}
    stale_tags = [200, 201, 202, 203]
    first = [single_tag_quad(300)] * 248 + [single_tag_quad(t) for t in stale_tags] + [0] * 4
    second = ([single_tag_quad(names["X"])] + [single_tag_quad(names["F"])] * 8
              + [single_tag_quad(names[n]) for n in "ABCDEGH"] + [0] * 240)
    warps, info = run_pipe([{"tile": 1, "pass_end": 0, "quads": first},
                            {"tile": 2, "pass_end": 0, "quads": second}], 8)
    tags = [decode_warp(w)["tag"] for w in warps[31:]]
    expected = stale_tags + [names[n] for n in "FXABCDEGH"]
    assert tags == expected, tags
    assert info[1]["evictions"] == 0

    # nine primitives over eight entries evict on every group
    quads = [single_tag_quad(t % 9) for t in range(QUADS_PER_TILE)]
    warps, info = run_pipe([{"tile": 0, "pass_end": 0, "quads": quads}], 8)
    assert info[0]["evictions"] == QUADS_PER_TILE - 8

    # reduced model against the cycle model under random stalls
    rng = random.Random(7)
    pool = list(range(40))
    for trial in range(60):
        open_warps = rng.choice(list(OPEN_WARPS_RANGE))
        small_pool = pool[:rng.randint(2, 14)]
        layers = [random_layer(rng, rng.randint(0, 4095), rng.random() < 0.3, small_pool,
                               rng.choice(["single", "mixed"])) for _ in range(3)]
        reduced, _ = run_pipe(layers, open_warps)
        cycled = cycle_run(layers, open_warps, rng)
        assert reduced == cycled, f"trial {trial}: streams differ"
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--open-warps", type=int, default=8)
    parser.add_argument("case", nargs="?", help="case file whose stimulus is mapped to warps")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    if arguments.case is None:
        parser.error("give a case file or --self-test")
    sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/tests")
    from gen_cases import read_stimulus
    for pipe, layers in read_stimulus(arguments.case, arguments.open_warps).items():
        warps, _ = run_pipe(layers, arguments.open_warps)
        print(f"pipe {pipe}: {len(layers)} transfers, {len(warps)} warps")
        for word in warps:
            print(f"{word:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
