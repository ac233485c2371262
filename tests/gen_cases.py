#!/usr/bin/env python3
"""Write the testbench cases of TRP into tests/cases."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from trp_model import (OPEN_WARPS_RANGE, QUADS_PER_TILE, quad_from_samples, quad_samples,  # noqa: E402
                       run_pipe, single_tag_quad)

COMMAND = "python3 tests/gen_cases.py"


def layer(tile, pass_end, quads, stray=0, midfirst=0):
    assert len(quads) == QUADS_PER_TILE
    return {"tile": tile & 0xFFF, "pass_end": int(pass_end), "quads": quads, "stray": stray, "midfirst": midfirst}


def single_tag_runs(rng, pool, length, run_max=40, partial=0.25):
    """Quads of one tag each, in primitive runs, with partial coverage at run edges."""
    quads = []
    while len(quads) < length:
        tag = rng.choice(pool)
        run = min(rng.randint(1, run_max), length - len(quads))
        for index in range(run):
            edge = index in (0, run - 1)
            mask = rng.randint(1, 0xFFFF) if edge and rng.random() < partial else 0xFFFF
            quads.append(single_tag_quad(tag, mask))
    return quads


def mixed_quads(rng, pool, length):
    """Quads with one to sixteen tags, empty quads, and unused tag bits on invalid samples."""
    quads = []
    current = rng.choice(pool)
    for _ in range(length):
        if rng.random() < 0.2:
            current = rng.choice(pool)
        kind = rng.random()
        if kind < 0.45:
            quads.append(single_tag_quad(current, 0xFFFF if rng.random() < 0.6 else rng.randint(1, 0xFFFF)))
        elif kind < 0.5:
            quads.append(quad_from_samples([(0, rng.randint(0, 0x7FF)) for _ in range(16)]))
        elif kind < 0.55:
            tags = rng.sample(pool, 16) if len(pool) >= 16 else [rng.choice(pool) for _ in range(16)]
            quads.append(quad_from_samples([(1, tag) for tag in tags]))
        else:
            tags = [current] + [rng.choice(pool) for _ in range(rng.randint(1, 4))]
            samples = []
            for _ in range(16):
                valid = rng.random() < 0.9
                samples.append((valid, rng.choice(tags) if valid else rng.randint(0, 0x7FF)))
            quads.append(quad_from_samples(samples))
    return quads


# workload: steady single-tag tiles, then back-to-back pass-end layers

def case_workload(open_warps):
    pipes = {}
    for pipe in range(2):
        rng = random.Random(100 + pipe)
        layers = []
        tile = 0x100 * (pipe + 1)
        for index in range(16):
            pool = rng.sample(range(1, 2048), 6)
            layers.append(layer(tile + index, 0, single_tag_runs(rng, pool, QUADS_PER_TILE)))
        for index in range(8):
            pool = rng.sample(range(1, 2048), rng.randint(2, 6))
            layers.append(layer(tile + 16 + index, 1, single_tag_runs(rng, pool, QUADS_PER_TILE)))
        pipes[pipe] = layers
    return pipes


# pass ends with 0 to OPEN_WARPS open warps

def pass_end_layer(tile, open_count, base_tag):
    body = [single_tag_quad(base_tag)] * 24
    empty = [0] * (QUADS_PER_TILE - 24 - open_count)
    tail = [single_tag_quad(base_tag + 1 + index) for index in range(open_count)]
    return layer(tile, 1, body + empty + tail)


def case_pass_ends(open_warps):
    pipes = {}
    for pipe in range(2):
        counts = list(range(open_warps + 1))
        if pipe:
            counts.reverse()
        layers = [pass_end_layer(0x200 + 0x40 * pipe + index, count, 16 * index + 1)
                  for index, count in enumerate(counts)]
        pipes[pipe] = layers
    return pipes


# tile end with every entry open, then one primitive

def case_tile_end_open(open_warps):
    pipes = {}
    for pipe in range(2):
        layers = []
        for index in range(3):
            base = 64 * index + 1 + 512 * pipe
            open_tile = ([single_tag_quad(base)] * (QUADS_PER_TILE - open_warps)
                         + [single_tag_quad(base + 1 + entry) for entry in range(open_warps)])
            layers.append(layer(0x300 + 2 * index, 0, open_tile))
            layers.append(layer(0x301 + 2 * index, 0, [single_tag_quad(base + 40)] * QUADS_PER_TILE))
        # one primitive a tile, for the steady state with the scanner a buffer behind the writer
        for index in range(8):
            layers.append(layer(0x320 + index, 0, [single_tag_quad(0x100 + 512 * pipe + index)] * QUADS_PER_TILE))
        for index, order in enumerate(age_orders(open_warps)):
            layers.append(age_order_layer(order, 0x400 + 0x200 * (1 - pipe) + 0x20 * index, 0x340 + index))
        pipes[pipe] = layers
    return pipes


# every entry order, for the oldest live and oldest leaving selects

def age_orders(count):
    """Entry orders in which every ordered pair of entries stands next to each other at least once."""
    uncovered = {(first, second) for first in range(count) for second in range(count) if first != second}
    orders = []
    while uncovered:
        def successors(entry, among):
            return sum((entry, other) in uncovered for other in among)
        order = [max(range(count), key=lambda entry: (successors(entry, range(count)), -entry))]
        while len(order) < count:
            rest = [entry for entry in range(count) if entry not in order]
            fresh = [entry for entry in rest if (order[-1], entry) in uncovered] or rest
            order.append(max(fresh, key=lambda entry: (successors(entry, rest), -entry)))
        uncovered -= set(zip(order, order[1:]))
        orders.append(order)
    return orders


def age_order_layer(order, base, tile):
    """Open every entry in the given age order, evict them in that order, then end the tile.

    Placeholder warps take the entries in index order. Each one in turn then fills and closes, and a new
    warp takes the entry it frees, so the new warps stand in the given order. Further primitives evict
    them oldest first and take their entries in the same order, and the tile end drains those warps in
    that order too. The leading empty quads let the previous tile's stale warps drain before the first
    entry is taken.
    """
    count = len(order)
    placeholder = [base + entry for entry in range(count)]
    quads = [0] * 16 + [single_tag_quad(tag) for tag in placeholder]
    for position, entry in enumerate(order):
        quads += [single_tag_quad(placeholder[entry])] * 7 + [single_tag_quad(base + count + position)]
    quads += [single_tag_quad(base + 2 * count + position) for position in range(count)]
    quads += [0] * (QUADS_PER_TILE - len(quads))
    return layer(tile, 0, quads)


# evictions on every group

def cycling_quads(base, start=0):
    # Eleven primitives in turn miss on every group for any OPEN_WARPS up to ten.
    return [single_tag_quad(base + (start + row) % 11) for row in range(QUADS_PER_TILE)]


def case_evict_backlog(open_warps):
    pipes = {}
    for pipe in range(2):
        base = 0x40 + 0x100 * pipe
        # Row 251 holds a second tag, so that the splitter keeps a quad for one more cycle just as the scanner,
        # a buffer behind the writer after the stall, reads row 254.
        first = cycling_quads(base)
        first[251] = quad_from_samples([(1, base + 251 % 11)] * 8 + [(1, base + 11)] * 8)
        layers = [layer(0x400 + pipe, 0, first),
                  layer(0x410 + pipe, 0, cycling_quads(base, 3)),
                  layer(0x420 + pipe, 1, cycling_quads(base, 5)),
                  layer(0x430 + pipe, 1, cycling_quads(base, 7))]
        # Then link stalls released into catch-up: every group evicts, and no pass end.
        layers += [layer(0x440 + 0x10 * index + pipe, 0, cycling_quads(base, 2 * index)) for index in range(8)]
        pipes[pipe] = layers
    return pipes


# second review case C6: queue full, stale and free entries, a full warp waiting

def stale_full_layers(open_warps, base, tile, late_end):
    """Fill the queue, leave stale entries at a tile end, then fill a warp while they wait.

    With late_end clear this is case C6: the last tile misses on every stale entry and then once
    more. With late_end set, a warp opened first in the second tile closes before its end, so that
    the entry it held (the first one) is free, and the last tile opens a warp there, fills another
    while the stale ones wait, and ends. The older open warp must then close after the full one.
    """
    stale = open_warps // 2
    fill = [single_tag_quad(base)] * QUADS_PER_TILE
    x_tag, f_tag = base + 0x20, base + 0x21
    stale_quads = [single_tag_quad(base + 0x10 + index) for index in range(stale)]
    if not late_end:
        # 32 + 19 closes fill the queue store (48 rows), the output stage (2) and the close register (1)
        first = [single_tag_quad(base + 1)] * (19 * 8) + [0] * (QUADS_PER_TILE - 19 * 8 - stale) + stale_quads
        others = [base + 0x30 + index for index in range(open_warps - stale - 2)]
        misses = [base + 0x40 + index for index in range(stale)]
        second = ([single_tag_quad(x_tag)] + [single_tag_quad(f_tag)] * 8
                  + [single_tag_quad(tag) for tag in others + misses + [base + 0x50]])
    else:
        # 32 + 18 + 1 closes fill the queue in the same way
        early = single_tag_quad(base + 2)
        first = [early] + [single_tag_quad(base + 1)] * (18 * 8) + stale_quads + [early] * 7
        first += [0] * (QUADS_PER_TILE - len(first))
        second = [single_tag_quad(x_tag)] + [single_tag_quad(f_tag)] * 8
    second += [0] * (QUADS_PER_TILE - len(second))
    rng = random.Random(base)
    closing = single_tag_runs(rng, [base + 0x60, base + 0x61, base + 0x62], QUADS_PER_TILE)
    return [layer(tile, 0, fill), layer(tile + 1, 0, first), layer(tile + 2, 0, second), layer(tile + 3, 1, closing)]


def full_among_open_layers(open_warps, full, base, tile):
    """Fill the queue, open every entry in index order, then fill some of them while the port is busy.

    The full warps wait as the youngest entries, and the tile then ends, so the other entries turn stale
    behind them although each of them is older. The full warps must leave first, in the order in which
    they filled, and the stale ones after them in the order in which they opened.
    """
    fill = [single_tag_quad(base)] * QUADS_PER_TILE
    open_tags = [base + 2 + entry for entry in range(open_warps)]
    second = [single_tag_quad(base + 1)] * (19 * 8) + [single_tag_quad(tag) for tag in open_tags]
    for entry in full:
        second += [single_tag_quad(open_tags[entry])] * 7
    second += [0] * (QUADS_PER_TILE - len(second))
    rng = random.Random(base)
    closing = single_tag_runs(rng, [base + 0x10, base + 0x11, base + 0x12], QUADS_PER_TILE)
    return [layer(tile, 0, fill), layer(tile + 1, 0, second), layer(tile + 2, 1, closing)]


def full_entry_sets(open_warps):
    """Sets of entries to fill, so that every ordered pair of entries is once open and full.

    Each set holds the entries with one index bit at 1 or at 0. Any two entries differ in some bit, so
    for every ordered pair one set leaves the first entry open and fills the second.
    """
    sets = []
    for bit in range(4):
        for value in (1, 0):
            full = [entry for entry in range(open_warps) if (entry >> bit) & 1 == value]
            if 0 < len(full) < open_warps:
                sets.append(full)
    return sets


def case_stale_full(open_warps):
    pipes = {}
    for pipe in range(2):
        pipes[pipe] = (stale_full_layers(open_warps, 0x600 + 0x80 * pipe, 0x610 + 0x10 * pipe, False)
                       + stale_full_layers(open_warps, 0x400 + 0x80 * pipe, 0x650 + 0x10 * pipe, True)
                       + [item for index, full in enumerate(full_entry_sets(open_warps))
                          for item in full_among_open_layers(open_warps, full, 0x100 + 0x200 * pipe + 0x20 * index,
                                                             0x680 + 0x10 * index + 0x100 * pipe)])
    return pipes


# second review case C3: one eight-tag quad in a pass-end layer

def eight_tag_layer(tile, row, base):
    quads = [single_tag_quad(base)] * QUADS_PER_TILE
    quads[row] = quad_from_samples([(1, base + (sample // 2)) for sample in range(16)])
    return layer(tile, 1, quads)


def case_catch_up(open_warps):
    pipes = {}
    for pipe in range(2):
        base = 0x100 + 0x200 * pipe
        layers = [eight_tag_layer(0x700 + 8 * pipe + index, 10, base + 16 * index) for index in range(4)]
        layers.append(eight_tag_layer(0x704 + 8 * pipe, 250, base + 80))
        pipes[pipe] = layers
    return pipes


# mixed-tag random traffic

def random_layers(rng, count, tile_base):
    layers = []
    for index in range(count):
        pool = rng.sample(range(0, 2048), rng.choice([3, 9, 12, 20, 40]))
        if rng.random() < 0.5:
            quads = mixed_quads(rng, pool, QUADS_PER_TILE)
        else:
            quads = single_tag_runs(rng, pool, QUADS_PER_TILE, run_max=12, partial=0.5)
        if rng.random() < 0.3:
            quads[-1] = 0
        stray = rng.choice([0, 0, 1, 3])
        midfirst = rng.randint(1, 255) if rng.random() < 0.3 else 0
        layers.append(layer(tile_base + index, rng.random() < 0.35, quads, stray, midfirst))
    return layers


def case_random(seed):
    def build(open_warps):
        pipes = {}
        for pipe in range(2):
            rng = random.Random(1000 * seed + pipe)
            pipes[pipe] = random_layers(rng, 6, 0x800 + 0x100 * pipe + 0x10 * seed)
        return pipes
    return build


# traffic for the reset and ring runs

def case_traffic(open_warps):
    pipes = {}
    for pipe in range(2):
        rng = random.Random(900 + pipe)
        layers = []
        for index in range(3):
            pool = rng.sample(range(0, 2048), 10)
            layers.append(layer(0x900 + 0x40 * pipe + 2 * index, 0, mixed_quads(rng, pool, QUADS_PER_TILE)))
            layers.append(layer(0x901 + 0x40 * pipe + 2 * index, 1, single_tag_runs(rng, pool, QUADS_PER_TILE, 16)))
        pipes[pipe] = layers
    return pipes


CASES = {
    "workload": case_workload,
    "pass_ends": case_pass_ends,
    "tile_end_open": case_tile_end_open,
    "evict_backlog": case_evict_backlog,
    "stale_full": case_stale_full,
    "catch_up": case_catch_up,
    "random": case_random(1),
    "traffic": case_traffic,
}


def quad_items(quads):
    """Run-length items: 's' for a single-tag quad, 'q' for any other."""
    items = []
    for quad in quads:
        if items and items[-1][1] == quad:
            items[-1][0] += 1
        else:
            items.append([1, quad])
    lines = []
    for repeat, quad in items:
        samples = quad_samples(quad)
        tags = {tag for valid, tag in samples if valid}
        clean = all(valid or tag == 0 for valid, tag in samples)
        if clean and len(tags) <= 1:
            mask = sum(1 << index for index, (valid, _) in enumerate(samples) if valid)
            lines.append(f"s {repeat} {(tags.pop() if tags else 0):03x} {mask:04x}")
        else:
            lines.append(f"q {repeat} {quad:048x}")
    return lines


def stimulus_lines(pipes):
    lines = []
    for pipe in sorted(pipes):
        lines.append(f"pipe {pipe} {len(pipes[pipe])}")
        for item in pipes[pipe]:
            body = quad_items(item["quads"])
            lines.append(f"layer {item['tile']:03x} {item['pass_end']} {item['stray']} {item['midfirst']} {len(body)}")
            lines.extend(body)
    return lines


def info_lines(pipes, open_warps):
    lines = []
    for pipe in sorted(pipes):
        lines.append(f"pipe {pipe} {len(pipes[pipe])}")
        for item in pipes[pipe]:
            _, info = run_pipe([item], open_warps)
            entry = info[0]
            lines.append(f"info {entry['end_closes']} {entry['groups']} {entry['evictions']} {entry['warps']}")
    return lines


def warp_lines(pipes, open_warps):
    lines = []
    for pipe in sorted(pipes):
        lines.append(f"pipe {pipe} {len(pipes[pipe])}")
        for item in pipes[pipe]:
            warps, _ = run_pipe([item], open_warps)
            lines.append(f"layer {len(warps)}")
            lines.extend(f"{word >> 192:x} {word & ((1 << 192) - 1):x}" for word in warps)
    return lines


def ranges(blocks):
    """Merge consecutive OPEN_WARPS values whose blocks are equal."""
    merged = []
    for open_warps, body in blocks:
        if merged and merged[-1][2] == body:
            merged[-1][1] = open_warps
        else:
            merged.append([open_warps, open_warps, body])
    return merged


def write_case(name, build, folder):
    sections = {"stimulus": [], "info": [], "warps": []}
    for open_warps in OPEN_WARPS_RANGE:
        pipes = build(open_warps)
        sections["stimulus"].append((open_warps, stimulus_lines(pipes)))
        sections["info"].append((open_warps, info_lines(pipes, open_warps)))
        sections["warps"].append((open_warps, warp_lines(pipes, open_warps)))
    lines = [f"# generated by {COMMAND}, do not edit", f"case {name}"]
    for section, blocks in sections.items():
        for low, high, body in ranges(blocks):
            lines.append(f"{section} {low} {high}")
            lines.extend(body)
    lines.append("end")
    path = os.path.join(folder, f"{name}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def read_stimulus(path, open_warps):
    """Read back the transfers of a case file for one OPEN_WARPS value."""
    with open(path) as handle:
        tokens = handle.read().split("\n", 1)[1].split()
    position = 0
    pipes = {}

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        word = take()
        if word == "case":
            take()
        elif word == "stimulus":
            low, high = int(take()), int(take())
            for _ in range(2):
                assert take() == "pipe"
                pipe, count = int(take()), int(take())
                layers = []
                for _ in range(count):
                    assert take() == "layer"
                    tile, pass_end, stray, midfirst, items = (int(take(), 16), int(take()), int(take()),
                                                              int(take()), int(take()))
                    quads = []
                    for _ in range(items):
                        kind, repeat = take(), int(take())
                        if kind == "s":
                            tag, mask = int(take(), 16), int(take(), 16)
                            quads.extend([single_tag_quad(tag, mask)] * repeat)
                        else:
                            quads.extend([int(take(), 16)] * repeat)
                    layers.append(layer(tile, pass_end, quads, stray, midfirst))
                if low <= open_warps <= high:
                    pipes[pipe] = layers
        else:
            break
    return pipes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        path = write_case(name, CASES[name], arguments.out)
        for open_warps in OPEN_WARPS_RANGE:
            again = read_stimulus(path, open_warps)
            original = CASES[name](open_warps)
            for pipe in original:
                assert run_pipe(original[pipe], open_warps)[0] == run_pipe(again[pipe], open_warps)[0], path
        print(f"wrote {os.path.relpath(path, ROOT)} ({os.path.getsize(path) // 1024} KiB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
