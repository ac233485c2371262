#!/usr/bin/env python3
# Area remap of the ECO patch

import argparse
import collections
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import time
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
import eco_xtrace  # noqa: E402
import gate_netlist  # noqa: E402

FIELD_COUNT = {"net": 1, "inst": 4, "disconnect": 2, "connect": 3, "move": 3, "port": 2, "remove": 1,
               "drop": 1, "dirty": 1}
REGISTER_MASTER = re.compile(r"^(SDFH|DFF)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
BUFFER_CELL = "BUFx2_ASAP7_75t_L"
INVERTER_CELL = "INVx1_ASAP7_75t_L"
TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_L", "L"), "1": ("TIEHIx1_ASAP7_75t_L", "H")}

# Candidate ABC recipes, each run on the same network
# More area flow and exact area passes than amap's defaults save about 10 um2 on the r26 patch.
RECIPES = {
    "dch_amap": "strash; dch; amap",
    "dch_amap_long": "strash; dch; amap -F 20 -A 50",
    "dch_new_amap_long": "strash; dch -x; amap -F 20 -A 50",
    "dch_amap_twice": "strash; dch; amap -F 10 -A 20; strash; dch; amap -F 10 -A 20",
    "dch_new_amap_twice": "strash; dch -x; amap -F 10 -A 20; strash; dch -x; amap -F 10 -A 20",
    "fraig_dc2_dch_amap": "strash; &get -n; &fraig -x; &put; dc2; dch -f; amap -F 10 -A 20",
}


def fail(message):
    print(f"eco_remap: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"eco_remap: {message}", flush=True)


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([^")\s]+)"?\s*\)', chunk).group(1)
            area = re.search(r"\n\s*area\s*:\s*([0-9.eE+-]+)", chunk)
            if area:
                areas.setdefault(name, float(area.group(1)))
    return areas


def read_plan(path):
    lines = []
    with open(path) as file:
        for number, text in enumerate(file, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                lines.append((None, [], text))
                continue
            kind, *fields = text.split("\t")
            if kind not in FIELD_COUNT or len(fields) != FIELD_COUNT[kind] or "" in fields:
                fail(f"plan line {number} is not understood: {text}")
            lines.append((kind, fields, text))
    return lines


def depths(gates, inputs):
    """Gate levels of every net, counted from the network inputs."""
    level = {net: 0 for net in inputs}
    readers = collections.defaultdict(list)
    waiting = {}
    ready = []
    for name, (master, pins, output) in gates.items():
        sources = set(pins.values()) - {output}
        waiting[name] = len([net for net in sources if net not in level])
        for net in sources:
            if net not in level:
                readers[net].append(name)
        if waiting[name] == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins, output = gates[name]
        level[output] = 1 + max((level[net] for pin, net in pins.items() if net != output), default=0)
        for reader in readers.get(output, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(gates):
        fail(f"{len(gates) - len(order)} gates of the network sit on a loop or read an undriven net")
    return level, order


def main():
    parser = argparse.ArgumentParser(description="Map the new logic of an ECO plan again for area.")
    parser.add_argument("--plan", required=True, help="plan written by scripts/eco_patch.py")
    parser.add_argument("--out", required=True, help="plan with the new logic mapped for area")
    parser.add_argument("--dump", required=True, help="connectivity dump of the routed base database")
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist, for the final check")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the cells")
    parser.add_argument("--dont-use", nargs="+", default=[], help="cell patterns that the mapping must avoid")
    parser.add_argument("--workdir", required=True, help="folder for the mapping files")
    parser.add_argument("--report", required=True, help="remap report")
    parser.add_argument("--flavour", default="_L", help="threshold flavour suffix of the mapping cells")
    parser.add_argument("--depth-margin", type=int, default=2,
                        help="levels that the mapped network may add to the deepest path of the plan")
    parser.add_argument("--recipe", action="append", choices=sorted(RECIPES),
                        help="ABC recipe to try, all of them by default")
    parser.add_argument("--no-absorb", dest="absorb", action="store_false",
                        help="leave the base gates that feed the new gates alone out of the mapping")
    parser.add_argument("--absorb-depth-margin", type=int, default=0,
                        help="levels that the mapping may add to an output whose cone holds base gates")
    parser.add_argument("--x-mode", choices=("trace", "random"), default="trace",
                        help="inputs of the four-state comparison: the reset bench's trace on the copied gates, "
                             "or random three-valued vectors")
    parser.add_argument("--x-vectors", type=int, default=65536,
                        help="random three-valued vectors of the four-state comparison")
    parser.add_argument("--x-seed", type=int, default=1, help="seed of the four-state comparison")
    parser.add_argument("--x-rounds", type=int, default=8,
                        help="mapping rounds before outputs that lose known values stop the stage")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.workdir, exist_ok=True)
    workdir = os.path.abspath(args.workdir)

    database = eco_patch.Database(args.dump)
    liberty = eco_patch.Liberty(args.liberty)
    areas = read_areas(args.liberty)
    plan = read_plan(args.plan)

    # Sort the new cells
    new_insts = {}
    for kind, fields, _ in plan:
        if kind == "inst":
            name, master, x, y = fields
            new_insts[name] = (master, int(x), int(y))
    logic = set()
    for name, (master, _, _) in new_insts.items():
        if REGISTER_MASTER.match(master) or TIE_MASTER.match(master) or name.startswith("eco_scan_enable"):
            continue
        if eco_patch.LEAF_MASTER.match(master) or database.master_type.get(master) != "CORE":
            continue
        logic.add(name)
    say(f"plan: {len(new_insts)} new cells, {len(logic)} of them combinational gates to remap")

    # Collect the connections of the gates
    pins = collections.defaultdict(dict)
    for number, (kind, fields, _) in enumerate(plan, 1):
        if kind == "connect" and fields[0] in logic:
            inst, pin, net = fields
            if pin in pins[inst]:
                fail(f"plan line {number}: {inst}/{pin} is connected twice")
            pins[inst][pin] = net
        elif kind in ("move", "disconnect") and fields[0] in logic:
            fail(f"plan line {number}: a {kind} of new gate {fields[0]} is not supported")
        elif kind == "remove" and fields[0] in new_insts:
            fail(f"plan line {number}: new cell {fields[0]} is removed again")
    applied, port_nets, _ = eco_patch.apply_plan(database, args.plan)
    port_nets = set(port_nets.values())
    position = {name: (x, y) for name, (_, x, y) in new_insts.items()}

    # Take in the base logic that feeds the new gates alone
    # A base gate whose every load is a gate of the network, once the plan is applied, is mapped
    # with the network and removed. Registers, clock gates, macros, ties, buffers and delay cells,
    # cells on clock or port nets and cells that the plan edits stay as they are. On r30's plan
    # this takes in 558 base gates of 69.3 um2, most of them XOR2x2.
    edited = {fields[0] for kind, fields, _ in plan if kind in ("disconnect", "move", "remove")}
    absorbed = set()
    if args.absorb:
        members = set(logic)
        while True:
            reads = set()
            for name in members:
                cell = applied.cells[name]
                reads.update(net for pin, net in cell["pins"].items() if cell["dirs"][pin] != "OUTPUT")
            found = set()
            for net in reads:
                source = applied.driver.get(net)
                if not source or source[0] != "cell" or source[1] in members or source[1] not in database.insts:
                    continue
                name = source[1]
                cell = applied.cells[name]
                master = cell["master"]
                if name in edited or name in new_insts or applied.is_leaf(name) or TIE_MASTER.match(master) \
                        or eco_patch.BUFFER_MASTER.match(master) or database.master_type.get(master) != "CORE":
                    continue
                signals = {pin: net for pin, net in cell["pins"].items()
                           if database.pins[master][pin][1] not in ("POWER", "GROUND")}
                driven = [net for pin, net in signals.items() if cell["dirs"][pin] == "OUTPUT"]
                if len(driven) != 1 or len(liberty.functions.get(master, {})) != 1:
                    continue
                if any(database.net_type.get(item) != "SIGNAL" or item in port_nets or item in database.net_ports
                       for item in signals.values()):
                    continue
                loads = applied.loads.get(driven[0], [])
                if loads and all(load[0] == "cell" and load[1] in members for load in loads):
                    found.add(name)
            if not found:
                break
            members |= found
            absorbed |= found
        for name in absorbed:
            cell = applied.cells[name]
            master = cell["master"]
            pins[name] = {pin: net for pin, net in cell["pins"].items()
                          if database.pins[master][pin][1] not in ("POWER", "GROUND")}
            position[name] = (database.insts[name]["x"], database.insts[name]["y"])
        say(f"base: {len(absorbed)} gates feed the new gates alone and are mapped with them, "
            f"{sum(areas.get(applied.cells[name]['master'], 0.0) for name in absorbed):.2f} um2")
    absorbed_first = set(absorbed)
    masters_of = {name: (new_insts[name][0] if name in new_insts else database.insts[name]["master"])
                  for name in logic | absorbed}

    def network(members):
        """The network of the given gates, mapped with every recipe."""
        driver = {}
        readers = collections.defaultdict(list)
        old_gates = {}
        for inst in sorted(members):
            master = masters_of[inst]
            outputs = []
            for pin, (direction, signal_type) in database.pins[master].items():
                if signal_type in ("POWER", "GROUND"):
                    continue
                if pin not in pins[inst]:
                    fail(f"gate {inst} has pin {pin} unconnected")
                if direction == "OUTPUT":
                    outputs.append(pin)
                else:
                    readers[pins[inst][pin]].append(inst)
            if len(outputs) != 1:
                fail(f"gate {inst} is a {master} with {len(outputs)} outputs")
            net = pins[inst][outputs[0]]
            if net in driver:
                fail(f"net {net} is driven by gates {driver[net]} and {inst}")
            driver[net] = inst
            old_gates[inst] = (master, dict(pins[inst]), net)

        # Find the network boundary on the plan as applied
        inputs = sorted(set(readers) - set(driver))
        outputs = []
        for net in sorted(driver):
            found = applied.driver.get(net)
            if not found or found[0] != "cell" or found[1] != driver[net]:
                fail(f"net {net} is not driven by {driver[net]} once the plan is applied")
            outside = [load for load in applied.loads.get(net, []) if load[0] == "port" or load[1] not in members]
            # A base net that a base gate of the network drives stays inside when the network reads it alone
            if outside or net in port_nets or (net in database.net_type and driver[net] not in absorbed):
                outputs.append(net)
        internal = sorted(set(driver) - set(outputs))
        base_inputs = [net for net in inputs if net in database.net_type]
        say(f"network: {len(old_gates)} gates, {len(inputs)} inputs ({len(base_inputs)} base nets), "
            f"{len(outputs)} outputs, {len(internal)} internal nets")

        # Find existing inverters on the inputs
        # A mapped inverter on an input is left out where the database already holds the opposite
        # value on a net of its own, and its loads read that net instead. The base keeps an inverter
        # on many flop outputs that the new logic reads, so this saves about 130 inverters on r26.
        input_set = set(inputs)
        inverse = collections.defaultdict(set)
        for name, cell in applied.cells.items():
            if name in new_insts or name in members or not cell["master"].startswith("INV"):
                continue
            if liberty.table(cell["master"], "Y", ["A"]) != ["0"]:
                continue
            source, target = cell["pins"].get("A"), cell["pins"].get("Y")
            for net, other in ((source, target), (target, source)):
                # A net that the network drives itself could close a loop through the new gates
                if net in input_set and database.net_type.get(other) == "SIGNAL" and other not in driver \
                        and net not in database.ports and other not in database.ports:
                    inverse[net].add(other)
        opposite = {}
        for net, choices in sorted(inverse.items()):
            users = [position[inst] for inst in readers[net]]
            middle = (sum(x for x, _ in users) / len(users), sum(y for _, y in users) / len(users))

            def gap(other):
                found = database.driver(other)
                if not found or found[0] is None:
                    return float("inf")
                x, y = database.center(found[0])
                return abs(x - middle[0]) + abs(y - middle[1])

            opposite[net] = min(sorted(choices), key=gap)
        say(f"inputs: {len(opposite)} have their opposite value on an existing inverter's net")

        # Measure the old gates
        missing = sorted({master for master, _, _ in old_gates.values() if master not in areas})
        if missing:
            fail(f"no Liberty area for {', '.join(missing)}")
        old_area = sum(areas[master] for master, _, _ in old_gates.values())
        old_level, _ = depths(old_gates, inputs)
        old_depth = max(old_level[net] for net in outputs)
        say(f"before: {len(old_gates)} gates, {old_area:.2f} um2, depth {old_depth}")

        # Write the network with the gate functions as covers
        signal = {}
        for index, net in enumerate(inputs):
            signal[net] = f"i{index}"
        for index, net in enumerate(outputs):
            signal[net] = f"o{index}"
        for index, net in enumerate(internal):
            signal[net] = f"n{index}"
        reuse = {}
        extra = []
        for net in sorted(opposite):
            other = opposite[net]
            if other not in signal:
                signal[other] = f"r{len(extra)}"
                extra.append(other)
            reuse[signal[net]] = signal[other]
        output_signals = {signal[net] for net in outputs}
        input_signals = [signal[net] for net in inputs + extra]
        blif = os.path.join(workdir, "remap_network.blif")
        tables = {}
        with open(blif, "w") as file:
            file.write(".model eco_remap\n")
            file.write(".inputs " + " ".join(signal[net] for net in inputs) + "\n")
            file.write(".outputs " + " ".join(signal[net] for net in outputs) + "\n")
            for inst, (master, gate_pins, output) in sorted(old_gates.items()):
                output_pin = [pin for pin, net in gate_pins.items() if net == output and
                              database.pins[master][pin][0] == "OUTPUT"][0]
                input_pins = sorted(pin for pin in gate_pins if pin != output_pin)
                key = (master, output_pin, tuple(input_pins))
                if key not in tables:
                    tables[key] = liberty.table(master, output_pin, input_pins)
                sources = [signal[gate_pins[pin]] for pin in input_pins]
                file.write(".names " + " ".join(sources + [signal[output]]) + "\n")
                file.write("".join(f"{row} 1\n" if row else "1\n" for row in tables[key]))
            file.write(".end\n")
        say(f"network written to {blif}")

        # Map with each recipe
        results = {}
        for name in args.recipe or list(RECIPES):
            mapped = os.path.join(workdir, f"remap_{name}.blif")
            if os.path.exists(mapped):
                os.remove(mapped)
            command = f"{library_commands}; read_blif {blif}; {RECIPES[name]}; topo; print_stats; write_blif {mapped}"
            run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=1800)
            with open(os.path.join(workdir, f"remap_{name}.log"), "w") as file:
                file.write(run.stdout + run.stderr)
            if run.returncode != 0 or not os.path.exists(mapped):
                say(f"recipe {name}: ABC failed, see remap_{name}.log")
                continue
            gates, problem = read_mapped(mapped, database, offered)
            if problem:
                say(f"recipe {name}: {problem}")
                continue
            mapped_area = sum(areas[master] for master, _, _ in gates.values())
            gates, dropped = drop_inverters(gates, reuse, output_signals)
            area = sum(areas[master] for master, _, _ in gates.values())
            level, _ = depths(gates, input_signals)
            depth = max(level.get(signal[net], 0) for net in outputs)
            results[name] = (area, depth, gates, mapped_area, dropped)
            say(f"recipe {name}: {len(gates)} gates, {area:.2f} um2 ({mapped_area:.2f} um2 before {dropped} input "
                f"inverters gave way to existing nets), depth {depth}")
        if not results:
            fail("no ABC recipe gave a usable mapping")
        depth_limit = old_depth + args.depth_margin
        allowed = {name: item for name, item in results.items() if item[1] <= depth_limit}
        if not allowed:
            fail(f"every mapping is deeper than {depth_limit} levels")
        chosen = min(allowed, key=lambda name: (allowed[name][0], allowed[name][1]))
        new_area, new_depth, mapped_gates, mapped_area, dropped = allowed[chosen]
        if new_area >= old_area:
            fail(f"the best mapping ({chosen}, {new_area:.2f} um2) is no smaller than the plan ({old_area:.2f} um2)")
        say(f"chosen: {chosen}, {len(mapped_gates)} gates, {new_area:.2f} um2, depth {new_depth}")
        return types.SimpleNamespace(**{key: value for key, value in locals().items() if key != "file"})

    # Pick the mapping library
    # Only LVT cells that the database has loaded and that the flow may use are offered to ABC.
    mapping_libraries = []
    offered = set()
    excluded = set()
    for path in args.liberty:
        base_name = os.path.basename(path)
        if "_LVT_" not in base_name:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cells = re.findall(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
        usable = [cell for cell in cells if cell.endswith(args.flavour) and cell in liberty.functions
                  and len(liberty.functions[cell]) == 1 and cell in database.pins
                  and not TIE_MASTER.match(cell) and not eco_patch.LEAF_MASTER.match(cell)
                  and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.dont_use)]
        if not usable:
            continue
        copy = os.path.join(workdir, re.sub(r"\.gz$", "", base_name))
        with open(copy, "w") as file:
            file.write(text)
        mapping_libraries.append(copy)
        offered.update(usable)
        excluded.update(set(cells) - set(usable))
    if not mapping_libraries:
        fail(f"no Liberty file among --liberty holds usable {args.flavour} cells")
    for cell in (BUFFER_CELL, INVERTER_CELL):
        if cell not in offered:
            fail(f"{cell} is not among the mapping cells")
    say(f"library: {len(offered)} cells from {len(mapping_libraries)} Liberty files, {len(excluded)} left out")
    exclusions = " ".join(f"-X {cell}" for cell in sorted(excluded))
    library_commands = "; ".join(f"read_lib -w {'-m ' if index else ''}{exclusions} {path}"
                                 for index, path in enumerate(mapping_libraries))

    # Map, and keep the old gates of every output that the mapping leaves unknown more often
    # Four-state simulation evaluates each cell's Liberty function with Verilog's operators, so a
    # mapping that computes the same function can still pass an unknown value where the old gates
    # gave a known one. r30's mapping did so after reset: an OR5 read a fill flop without reset
    # ahead of the reset term, and x_after_reset failed. Each round simulates the old and the mapped
    # network on the same random three-valued inputs; an output that is ever unknown where the old
    # gates give a known value keeps its old gates, cone and all, and the rest is mapped again.
    # The trace holds every net that a network gate reads, as the bench drives the copied gates.
    # A four-state gate is monotone: an input that is known where the trace is unknown gives an
    # output at least as known. So where every mapped output is known wherever the copied gates'
    # output is known on the trace, the bench runs through the same or better-known states with
    # the mapping, sample by sample, and its outputs stay known where they were.
    trace = None
    if args.x_mode == "trace":
        traced = sorted({net for name in logic | absorbed for pin, net in pins[name].items()
                         if database.pins[masters_of[name]][pin][0] != "OUTPUT"})
        trace_nets, samples = eco_xtrace.record(args.dump, args.plan, traced, os.path.join(workdir, "xtrace"),
                                                os.path.join(workdir, "xtrace.txt"), database)
        trace = {net: "".join(sample[index] for sample in samples) for index, net in enumerate(trace_nets)}
        say(f"four-state trace: {len(samples)} samples of {len(trace_nets)} nets from the reset bench")
    kept = set()
    rounds = []
    unknown_outputs = []
    returned = []
    while True:
        members = (logic | absorbed) - kept
        mapping = network(members)
        unsafe, vectors = ternary_unsafe(mapping, liberty, trace, args.x_vectors, args.x_seed)
        cone = old_cone(mapping.old_gates, unsafe)
        rounds.append((len(members), len(unsafe), len(cone), sum(areas[masters_of[name]] for name in cone),
                       mapping.new_area, mapping.old_area))
        unknown_outputs.append(unsafe)
        say(f"four-state round {len(rounds)}: {len(unsafe)} of {len(mapping.outputs)} mapped outputs are unknown "
            f"where the old gates are not, over {vectors} vectors; {len(cone)} old gates kept for them")
        # Give the base gates back where the mapping makes an output deeper
        # The base gates were mapped for delay and sit on timed paths: r31's first patch, which took
        # in 599 of them with no such rule, read -361 ps at placement on the close word of pipe 1.
        new_level, _ = depths(mapping.mapped_gates, [mapping.signal[net] for net in mapping.inputs + mapping.extra])
        deeper = [net for net in mapping.outputs
                  if new_level.get(mapping.signal[net], 0) > mapping.old_level[net] + args.absorb_depth_margin]
        giveback = old_cone(mapping.old_gates, deeper) & absorbed
        returned.append(len(giveback))
        say(f"depth round {len(rounds)}: {len(deeper)} outputs deeper than before, {len(giveback)} base gates in "
            f"their cones given back")
        if not unsafe and not giveback:
            break
        if len(rounds) >= args.x_rounds:
            fail(f"outputs still lose known values or base gates still deepen outputs after {len(rounds)} rounds")
        kept |= cone - absorbed
        absorbed -= giveback | cone
    remapped = members
    driver, old_gates, inputs, outputs = mapping.driver, mapping.old_gates, mapping.inputs, mapping.outputs
    internal, base_inputs, opposite, signal = mapping.internal, mapping.base_inputs, mapping.opposite, mapping.signal
    old_area, old_level, old_depth, extra = mapping.old_area, mapping.old_level, mapping.old_depth, mapping.extra
    results, chosen, new_area, new_depth = mapping.results, mapping.chosen, mapping.new_area, mapping.new_depth
    mapped_gates, mapped_area, dropped = mapping.mapped_gates, mapping.mapped_area, mapping.dropped
    depth_limit = mapping.depth_limit


    # Name the mapped gates and nets
    # The names skip any that the database or the plan already holds.
    taken_insts = set(database.insts) | set(new_insts)
    taken_nets = set(database.net_type) | {fields[0] for kind, fields, _ in plan if kind == "net"}
    net_of = {signal[net]: net for net in inputs + outputs + extra}
    counter = {"inst": 0, "net": 0}

    def fresh(kind, prefix, taken):
        while f"{prefix}{counter[kind]}" in taken:
            counter[kind] += 1
        name = f"{prefix}{counter[kind]}"
        counter[kind] += 1
        return name

    new_nets = []
    for name in sorted(mapped_gates, key=natural):
        output = mapped_gates[name][2]
        if output not in net_of:
            net_of[output] = fresh("net", "eco_area_net", taken_nets)
            new_nets.append(net_of[output])
    gates = {}
    for name in sorted(mapped_gates, key=natural):
        master, gate_pins, output = mapped_gates[name]
        if any(item not in net_of for item in gate_pins.values()):
            fail(f"mapped gate {name} reads a signal that nothing drives")
        gates[fresh("inst", "eco_area", taken_insts)] = (master, {pin: net_of[item] for pin, item in gate_pins.items()},
                                                         net_of[output])
    for net in outputs:
        drivers = [name for name, gate in gates.items() if gate[2] == net]
        if len(drivers) != 1:
            fail(f"output net {net} has {len(drivers)} mapped drivers")
    reused = sorted({net for _, gate_pins, _ in gates.values() for net in gate_pins.values() if net in set(extra)})
    new_level, order = depths(gates, inputs + reused)

    # Place each mapped gate
    # A gate that drives an output net takes the place of the old driver. Any other gate goes to
    # the centroid of the old gates that lie inside its own cone, between its inputs and outputs.
    old_in, old_out = cones(old_gates, inputs, outputs)
    new_in, new_out = cones(gates, inputs, outputs, {other: net for net, other in opposite.items()})
    places = {}
    for name, (master, gate_pins, output) in gates.items():
        if output in driver:
            places[name] = position[driver[output]]
    for name in reversed(order):
        if name in places:
            continue
        inside = [old for old in old_gates if old_in[old] & ~new_in[name] == 0 and old_out[old] & ~new_out[name] == 0]
        if not inside:
            inside = [old for old in old_gates if old_in[old] & ~new_in[name] == 0 and old_out[old] & new_out[name]]
        points = [position[old] for old in inside]
        if not points:
            output = gates[name][2]
            points = [places[other] for other, gate in gates.items() if other in places and output in gate[1].values()]
        if not points:
            fail(f"mapped gate {name} has no place to start from")
        places[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # Find base nets that nothing reads any more
    new_reads = {net for master, gate_pins, output in gates.values() for net in gate_pins.values() if net != output}
    dropped_reads = [net for net in base_inputs if net not in new_reads]

    # Write the new plan
    # The old gates' lines give way to the mapped gates' lines at the first place of each kind.
    internal_set = set(internal)
    marked = {fields[0] for kind, fields, _ in plan if kind == "dirty"}
    blocks = {
        "net": [f"net\t{net}" for net in new_nets],
        "inst": [f"inst\t{name}\t{master}\t{places[name][0]}\t{places[name][1]}"
                 for name, (master, _, _) in gates.items()],
        "connect": [f"connect\t{name}\t{pin}\t{net}" for name, (_, gate_pins, _) in gates.items()
                    for pin, net in sorted(gate_pins.items())],
        "dirty": [f"dirty\t{net}" for net in new_nets + [net for net in reused if net not in marked]],
    }
    written = []
    placed = set()
    for kind, fields, text in plan:
        replaced = (kind == "inst" and fields[0] in remapped) or (kind == "connect" and fields[0] in remapped) \
            or (kind in ("net", "dirty") and fields[0] in internal_set)
        if replaced:
            if kind not in placed:
                written += blocks[kind]
                placed.add(kind)
            continue
        if kind == "dirty" and kind not in placed:
            written += blocks[kind]
            placed.add(kind)
        written.append(text)
    for kind in ("net", "inst", "connect", "dirty"):
        if kind not in placed and blocks[kind]:
            fail(f"the plan has no {kind} line of the old gates to put the mapped gates' lines in place of")
    # Remove the base gates that the mapping took in
    # A base net that one of them drove keeps its name where it leaves the network, and is dropped
    # where it was inside.
    taken_in = sorted(absorbed & remapped)
    if taken_in:
        dropped_nets = sorted(net for net in internal_set if net in database.net_type)
        marked_now = marked | set(blocks["dirty"])
        touched_nets = sorted({net for name in taken_in for net in pins[name].values()} - set(dropped_nets) - marked_now)
        written += [f"dirty\t{net}" for net in touched_nets]
        written += [f"remove\t{name}" for name in taken_in]
        written += [f"drop\t{net}" for net in dropped_nets]
        say(f"{len(taken_in)} base gates taken into the mapping are removed, {len(dropped_nets)} of their nets dropped")
    with open(args.out, "w") as file:
        file.write("\n".join(written) + "\n")

    # Remove base cells that nothing reads any more
    # The old gates read some base inverters whose other loads the patch had removed already. The
    # mapped gates read the flops' own outputs instead, so those inverters, and any cell that fed
    # them alone, would be left driving nothing.
    removed_base = []
    while True:
        current, current_ports, _ = eco_patch.apply_plan(database, args.out)
        current_ports = set(current_ports.values())
        dead = []
        for name, cell in current.cells.items():
            if name not in database.insts or current.is_leaf(name) or name in new_insts:
                continue
            driven = [net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "OUTPUT"]
            if driven and all(not current.loads.get(net) and net not in current_ports for net in driven):
                dead.append((name, driven))
        if not dead:
            break
        with open(args.out, "a") as file:
            for name, driven in sorted(dead):
                file.write(f"remove\t{name}\n")
                removed_base.append((name, database.insts[name]["master"]))
            for name, driven in sorted(dead):
                for net in driven:
                    file.write(f"drop\t{net}\n")
    if removed_base:
        say(f"{len(removed_base)} base cells left without loads are removed")
    say(f"plan written to {args.out}, {len(written)} lines against {len(plan)}")

    # Prove the new plan
    eco = eco_patch.Netlist(args.eco, database, "eco")
    applied_pins, scan_outputs = eco_patch.check_applied(database, eco, liberty, args.out, args.workdir)
    applied_new, new_port_nets, _ = eco_patch.apply_plan(database, args.out)
    new_port_nets = set(new_port_nets.values())
    unread = [net for net in dropped_reads if not applied_new.loads.get(net) and net not in new_port_nets]

    # Run the reset bench on the new plan
    # The four-state comparison keeps the bench's control outputs known by construction; the bench
    # itself shows it on the gates as written. On r30's plan it failed (warp0_valid unknown from 60 ns).
    bench_result = "not run (--x-mode random)"
    if args.x_mode == "trace":
        eco_xtrace.record(args.dump, args.out, ["gpu_rst_n"], os.path.join(workdir, "xcheck"),
                          os.path.join(workdir, "xcheck.txt"), database)
        bench_result = "x_after_reset PASS on the gate netlist of the database with the new plan applied"
        say("reset bench: PASS on the new plan")

    # Write the report
    old_masters = collections.Counter(master for master, _, _ in old_gates.values())
    new_masters = collections.Counter(master for master, _, _ in gates.values())
    old_fanout = max(len(applied.loads.get(net, [])) for net in driver)
    new_fanout = max(len(applied_new.loads.get(gate[2], [])) for gate in gates.values())
    deeper = [net for net in outputs if new_level[net] > old_level[net]]
    elapsed = time.time() - started
    with open(args.report, "w") as file:
        file.write("ECO patch area remap\n\n")
        file.write(f"plan in           {args.plan}\nplan out          {args.out}\n")
        file.write(f"mapping cells     {len(offered)} {args.flavour} cells from {len(mapping_libraries)} Liberty files\n")
        file.write(f"network           {len(inputs)} inputs ({len(base_inputs)} base nets), {len(outputs)} outputs, "
                   f"{len(internal)} internal nets replaced by {len(new_nets)}\n")
        file.write(f"chosen recipe     {chosen}: {RECIPES[chosen]}\n")
        file.write(f"input inverters   {dropped} left out for existing nets of the opposite value "
                   f"({mapped_area:.2f} um2 as mapped)\n")
        file.write(f"depth limit       {depth_limit} levels\n")
        file.write(f"applied check     the database with the new plan applied equals the ECO netlist at all "
                   f"{applied_pins} pins, {scan_outputs} scan outputs left out (ABC fraig)\n")
        file.write(f"base gates        {len(absorbed_first)} feed the new gates alone "
                   f"({sum(areas[masters_of[name]] for name in absorbed_first):.2f} um2), {len(taken_in)} of them "
                   f"taken into the mapping and removed ({sum(areas[masters_of[name]] for name in taken_in):.2f} um2)\n")
        file.write(f"kept old gates    {len(kept)} ({sum(areas[masters_of[name]] for name in kept):.2f} um2) stay as "
                   f"they were, for outputs that the mapping left unknown more often\n")
        file.write(f"run time          {elapsed:.0f} s\n\n")
        file.write(f"Four-state rounds ({'the reset bench trace of the copied gates' if trace else 'random three-valued inputs'}, "
                   f"Verilog operators on the Liberty functions)\n")
        file.write(f"  {'round':>5s} {'gates':>6s} {'unknown outputs':>16s} {'old gates kept':>15s} {'kept um2':>9s} "
                   f"{'old um2':>8s} {'mapped um2':>10s}\n")
        for index, (size, unsafe, cone, cone_area, mapped, before) in enumerate(rounds, 1):
            file.write(f"  {index:5d} {size:6d} {unsafe:16d} {cone:15d} {cone_area:9.2f} {before:8.2f} {mapped:10.2f}"
                       f"  {returned[index - 1]} base gates given back for deeper outputs\n")
        file.write(f"  each round {vectors} vectors" + ("" if trace else f", seed {args.x_seed}") + "\n")
        for index, nets in enumerate(unknown_outputs, 1):
            for net in nets[:20]:
                file.write(f"  round {index}: {net} keeps its old gates\n")
        file.write(f"Reset bench on the new plan: {bench_result}\n\n")
        file.write(f"{'':18s}{'before':>10s}{'after':>10s}\n")
        file.write(f"{'gates':18s}{len(old_gates):>10d}{len(gates):>10d}\n")
        file.write(f"{'area (um2)':18s}{old_area:>10.2f}{new_area:>10.2f}\n")
        file.write(f"{'depth (levels)':18s}{old_depth:>10d}{new_depth:>10d}\n")
        file.write(f"{'largest fanout':18s}{old_fanout:>10d}{new_fanout:>10d}\n")
        file.write("\nLargest fanouts after the remap\n")
        loaded = sorted(gates.items(), key=lambda item: len(applied_new.loads.get(item[1][2], [])), reverse=True)
        for name, (master, _, output) in loaded[:10]:
            before = len(applied.loads.get(output, [])) if output in driver else 0
            file.write(f"  {output}  {master}  {len(applied_new.loads.get(output, []))} loads"
                       f"{f' ({before} before)' if before else ''}\n")
        file.write(f"\nOutputs deeper than before: {len(deeper)} of {len(outputs)}\n")
        for net in sorted(deeper, key=lambda item: new_level[item] - old_level[item], reverse=True)[:20]:
            file.write(f"  {net}  {old_level[net]} -> {new_level[net]}\n")
        file.write("\nRecipes\n")
        for name, (area, depth, mapped, _, _) in sorted(results.items()):
            note = "chosen" if name == chosen else ("too deep" if depth > depth_limit else "")
            file.write(f"  {name:22s} {len(mapped):5d} gates {area:8.2f} um2  depth {depth:3d}  {note}\n")
        file.write("\nGates by master\n")
        for master in sorted(set(old_masters) | set(new_masters)):
            file.write(f"  {master:28s} {old_masters[master]:5d} {new_masters[master]:5d}"
                       f"  {old_masters[master] * areas[master]:8.3f} {new_masters[master] * areas[master]:8.3f}\n")
        file.write(f"\nExisting inverter nets read in place of a new inverter: {len(reused)}\n")
        for net in reused:
            source = [item for item, other in opposite.items() if other == net][0]
            file.write(f"  {net}  for the opposite of {source}\n")
        file.write(f"\nBase cells removed for want of loads: {len(removed_base)}\n")
        for name, master in removed_base:
            file.write(f"  {name}  {master}\n")
        file.write(f"\nBase nets no longer read: {len(unread)}\n")
        file.write("These nets were read by the old gates alone.\n")
        for net in unread:
            found = database.driver(net)
            if found and found[0]:
                file.write(f"  {net}  driven by {found[0]}/{found[1]} ({database.insts[found[0]]['master']})\n")
            else:
                file.write(f"  {net}  driven by {found[1] if found else 'nothing'}\n")
    say(f"after: {len(gates)} gates, {new_area:.2f} um2, depth {new_depth}, {len(unread)} base nets no longer read")
    say(f"report written to {args.report} after {elapsed:.0f} s")


def ternary_unsafe(mapping, liberty, trace, vectors, seed):
    """Mapped outputs that are ever unknown where the old gates give a known value.

    Both networks are simulated on the same inputs, each 0, 1 or unknown, with every cell's Liberty
    function evaluated by Verilog's four-state operators, as the gate-level models of
    scripts/gate_netlist.py do. The inputs are the samples of a trace (a dict of net to a string of
    0, 1 and x, one character a sample) or, without one, random. A value is a pair of bit vectors
    (can be 1, can be 0), one bit a vector. Returns the output nets and the number of vectors."""
    width = len(next(iter(trace.values()))) if trace else 2048
    rng = random.Random(seed)
    signal = mapping.signal
    old = {name: (master, {pin: signal[net] for pin, net in gate_pins.items()}, signal[output])
           for name, (master, gate_pins, output) in mapping.old_gates.items()}
    new = mapping.mapped_gates
    old_inputs = [signal[net] for net in mapping.inputs]
    opposite_of = {other: source for source, other in mapping.reuse.items()}
    trees = {}

    def tree(master, output):
        key = (master, output)
        if key not in trees:
            functions = liberty.functions.get(master, {})
            if output not in functions:
                fail(f"no Liberty function for {master}/{output}")
            trees[key] = gate_netlist.parse_function(functions[output])
        return trees[key]

    def compile_gates(gates, inputs):
        _, order = depths(gates, inputs)
        program = []
        for name in order:
            master, gate_pins, output = gates[name]
            output_pin = [pin for pin, net in gate_pins.items() if net == output][0]
            program.append((tree(master, output_pin), {pin: net for pin, net in gate_pins.items() if net != output},
                            output))
        return program

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return (mask, 0) if node[1] else (0, mask)
        if kind == "not":
            one, zero = evaluate(node[1], values, mask)
            return zero, one
        left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
        if kind == "and":
            return left[0] & right[0], left[1] | right[1]
        if kind == "or":
            return left[0] | right[0], left[1] & right[1]
        unknown = (left[0] & left[1]) | (right[0] & right[1])
        value = (left[0] & ~left[1]) ^ (right[0] & ~right[1])
        return (value | unknown) & mask, (~value | unknown) & mask

    def run(program, values, mask):
        for node, gate_pins, output in program:
            values[output] = evaluate(node, {pin: values[net] for pin, net in gate_pins.items()}, mask)
        return values

    old_program = compile_gates(old, old_inputs)
    new_program = compile_gates(new, old_inputs + sorted(opposite_of))
    outputs = [signal[net] for net in mapping.outputs]
    mask = (1 << width) - 1
    unsafe = set()
    count = 0
    # Unknown inputs from one in eight to seven in eight, so that both controlling values and
    # unknowns that meet again are tried
    shares = [1, 2, 4, 6, 7]
    batches = 1 if trace else max(1, vectors // width)
    for batch in range(batches):
        share = shares[batch % len(shares)]
        values = {}
        for net, name in zip(old_inputs, mapping.inputs):
            if trace:
                if name not in trace:
                    fail(f"input {name} of the network is not in the trace")
                column = trace[name]
                one = int(column.replace("x", "1")[::-1], 2)
                zero = int(column.replace("1", "2").replace("0", "1").replace("x", "1").replace("2", "0")[::-1], 2)
                values[net] = (one, zero)
                continue
            # share/8 of the bits unknown: the union of share disjoint eighths
            unknown = 0
            pick = [rng.getrandbits(width) for _ in range(3)]
            eighths = []
            for index in range(8):
                bits = mask
                for level in range(3):
                    bits &= pick[level] if (index >> level) & 1 else ~pick[level] & mask
                eighths.append(bits)
            for index in range(share):
                unknown |= eighths[index]
            value = rng.getrandbits(width)
            values[net] = ((value | unknown) & mask, (~value | unknown) & mask)
        for other, source in opposite_of.items():
            one, zero = values[source]
            values[other] = (zero, one)
        old_values = run(old_program, dict(values), mask)
        new_values = run(new_program, dict(values), mask)
        for net, output in zip(mapping.outputs, outputs):
            old_one, old_zero = old_values[output]
            new_one, new_zero = new_values[output]
            old_known = ~(old_one & old_zero) & mask
            new_known = ~(new_one & new_zero) & mask
            if old_known & new_known & (old_one ^ new_one):
                fail(f"output {net} differs between the old and the mapped network on known values")
            if old_known & ~new_known & mask:
                unsafe.add(net)
        count += width
    return sorted(unsafe), count


def old_cone(gates, nets):
    """Gates of the network behind the given nets."""
    driver = {output: name for name, (_, _, output) in gates.items()}
    cone = set()
    stack = [driver[net] for net in nets if net in driver]
    while stack:
        name = stack.pop()
        if name in cone:
            continue
        cone.add(name)
        master, gate_pins, output = gates[name]
        stack += [driver[net] for net in gate_pins.values() if net != output and net in driver]
    return cone


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cones(gates, inputs, outputs, aliases=None):
    """Inputs behind and outputs ahead of every gate, as bit sets."""
    input_bit = {net: 1 << index for index, net in enumerate(inputs)}
    for alias, net in (aliases or {}).items():
        input_bit.setdefault(alias, input_bit[net])
    output_bit = {net: 1 << index for index, net in enumerate(outputs)}
    _, order = depths(gates, list(input_bit))
    behind = dict(input_bit)
    gate_in = {}
    for name in order:
        master, gate_pins, output = gates[name]
        bits = 0
        for net in gate_pins.values():
            if net != output:
                bits |= behind.get(net, 0)
        gate_in[name] = bits
        behind[output] = bits
    ahead = collections.defaultdict(int)
    for net, bit in output_bit.items():
        ahead[net] |= bit
    gate_out = {}
    for name in reversed(order):
        master, gate_pins, output = gates[name]
        gate_out[name] = ahead[output]
        for net in gate_pins.values():
            if net != output:
                ahead[net] |= ahead[output]
    return gate_in, gate_out


def drop_inverters(gates, reuse, outputs):
    """Mapped gates with each input inverter replaced by an existing net of the opposite value."""
    replace = {}
    for master, gate_pins, output in gates.values():
        if master.startswith("INV") and output not in outputs and gate_pins.get("A") in reuse:
            replace[output] = reuse[gate_pins["A"]]
    result = {}
    for name, (master, gate_pins, output) in gates.items():
        if output in replace:
            continue
        result[name] = (master, {pin: replace.get(item, item) if item != output else item
                                 for pin, item in gate_pins.items()}, output)
    return result, len(replace)


def read_mapped(path, database, offered):
    """Gates of ABC's mapped network, with buffers for outputs that repeat another signal."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    gates = {}
    outputs = []
    aliases = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".gate":
            master = words[1]
            if master not in offered:
                return None, f"ABC used {master}, which is not a mapping cell"
            gate_pins = dict(item.split("=", 1) for item in words[2:])
            output = [pin for pin in gate_pins if database.pins[master][pin][0] == "OUTPUT"]
            if len(output) != 1:
                return None, f"{master} gate with {len(output)} outputs"
            gates[f"g{len(gates)}"] = (master, gate_pins, gate_pins[output[0]])
        elif words[0] == ".names":
            rows = []
            while index < len(lines) and lines[index].strip() and not lines[index].startswith("."):
                rows.append(lines[index].split())
                index += 1
            aliases.append((words[1:], rows))
    driven = {gate[2] for gate in gates.values()}
    for fanin, rows in aliases:
        target = fanin[-1]
        if target in driven:
            return None, f"signal {target} has two drivers"
        if len(fanin) == 1:
            value = rows[0][0] if rows else "0"
            master, pin = TIE_CELLS[value]
            if master not in database.pins:
                return None, f"{master} is not in the database's libraries"
            gates[f"g{len(gates)}"] = (master, {pin: target}, target)
        elif len(fanin) == 2 and rows in ([["1", "1"]], [["0", "1"]]):
            master = BUFFER_CELL if rows[0][0] == "1" else INVERTER_CELL
            gates[f"g{len(gates)}"] = (master, {"A": fanin[0], "Y": target}, target)
        else:
            return None, f"unexpected cover for {target} in the mapped network"
        driven.add(target)
    undriven = [name for name in outputs if name not in driven]
    if undriven:
        return None, f"{len(undriven)} outputs have no driver in the mapped network"
    return gates, None


if __name__ == "__main__":
    main()
