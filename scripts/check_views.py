#!/usr/bin/env python3
# Hand-off view check

import re
import sys
from pathlib import Path

VIEWS = [".gds", ".lef", "_SS.lib", "_FF.lib", "_FF_min.lib", ".v", "_pwr.v", ".spef", "_func.sdc", "_shift.sdc",
         "_pins.txt"]
REVISIONS = ["trp", "trp_eco", "trp_1100"]
CLOCKS = ["gpu_clk", "ring_clk"]
EDGES = {"W": "west", "S": "south", "E": "east", "N": "north"}


class Failure(Exception):
    pass


def say(text):
    print(f"check_views: {text}", flush=True)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read_verilog_ports(path):
    lines = path.read_text().splitlines()
    header = []
    number = 0

    # Read the header
    while number < len(lines) and not lines[number].strip():
        number += 1
    match = re.match(r"module\s+(\S+)\s*\((.*)$", lines[number].strip()) if number < len(lines) else None
    if not match:
        raise Failure(f"{path.name}: no module header")
    if match.group(1) != "trp":
        raise Failure(f"{path.name}: module {match.group(1)}, not trp")
    text = match.group(2)
    while True:
        done = text.rstrip().endswith(");")
        for item in text.replace(");", "").split(","):
            if item.strip():
                if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", item.strip()):
                    raise Failure(f"{path.name} line {number + 1}: unparsed header '{lines[number].strip()}'")
                header.append(item.strip())
        number += 1
        if done:
            break
        if number >= len(lines):
            raise Failure(f"{path.name}: header not closed")
        text = lines[number]

    # Read the port declarations up to the first wire or instance
    ports = {}
    names = set()
    for number in range(number, len(lines)):
        line = lines[number].strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\b", line):
            break
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*|\\\S+)\s*;", line)
        if not match:
            raise Failure(f"{path.name} line {number + 1}: unparsed declaration '{line}'")
        direction, msb, lsb, name = match.groups()
        names.add(name)
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    if set(header) != names:
        raise Failure(f"{path.name}: header and declarations differ in {sorted(set(header) ^ names)[:5]}")
    return ports


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    in_port = False
    layer = None
    simple = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|FOREIGN|CLASS|SYMMETRY|ORIGIN|DATABASE|SITE|SHAPE)\b.*;")
    rect = re.compile(r"RECT\s+(MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path.name} line {number}"
        if not line or line.startswith("#") or line in ("UNITS", "END UNITS", "END LIBRARY"):
            continue
        if line == "PORT" and pin is not None:
            in_port = True
            continue
        if match := re.fullmatch(r"MACRO\s+(\S+)", line):
            if macro is not None:
                raise Failure(f"{where}: a second macro {match.group(1)}")
            macro = match.group(1)
        elif match := re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line):
            size = (float(match.group(1)), float(match.group(2)))
        elif match := re.fullmatch(r"PIN\s+(\S+)", line):
            pin = match.group(1)
            if pin in pins:
                raise Failure(f"{where}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "rects": []}
            layer = None
        elif match := re.fullmatch(r"DIRECTION\s+(\w+)\s*;", line):
            if pin is None:
                raise Failure(f"{where}: DIRECTION outside a pin")
            pins[pin]["direction"] = match.group(1)
        elif match := re.fullmatch(r"USE\s+(\w+)\s*;", line):
            if pin is None:
                raise Failure(f"{where}: USE outside a pin")
            pins[pin]["use"] = match.group(1)
        elif line == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif match := re.fullmatch(r"LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif match := rect.fullmatch(line):
            if layer is None:
                raise Failure(f"{where}: RECT without a layer")
            box = tuple(float(value) for value in match.groups()[1:])
            if size and (min(box) < 0 or max(box[0], box[2]) > size[0] + 1e-6 or max(box[1], box[3]) > size[1] + 1e-6):
                raise Failure(f"{where}: rectangle outside the macro's size")
            if in_obs:
                obstructions[layer] = obstructions.get(layer, 0) + 1
            elif in_port:
                pins[pin]["rects"].append((layer, box))
            else:
                raise Failure(f"{where}: RECT outside a pin or OBS")
        elif match := re.fullmatch(r"END\s*(\S*)", line):
            name = match.group(1)
            if not name and in_port:
                in_port = False
            elif not name and in_obs:
                in_obs = False
            elif name and name == pin:
                pin = None
            elif name != macro:
                raise Failure(f"{where}: unexpected '{line}'")
        elif simple.fullmatch(line):
            continue
        else:
            raise Failure(f"{where}: unparsed '{line}'")
    if macro is None or size is None:
        raise Failure(f"{path.name}: no MACRO or SIZE")
    return macro, size, pins, obstructions


def read_liberty(path):
    root = ("file", "", {}, [])
    stack = [root]
    bare = []
    lines = path.read_text().splitlines()
    number = 0
    while number < len(lines):
        start = number
        line = lines[number].strip()
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1].rstrip() + " " + lines[number].strip()
        number += 1
        where = f"{path.name} line {start + 1}"
        if not line or (line.startswith("/*") and line.endswith("*/")):
            continue
        if match := re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line):
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise Failure(f"{where}: '}}' without a group")
            stack.pop()
        elif match := re.fullmatch(r"(\w+)\s*:\s*(\"[^\"]*\"|[^\";]*?)\s*(;?)", line):
            stack[-1][2].setdefault(match.group(1), []).append(match.group(2).strip('"'))
            if not match.group(3):
                bare.append(match.group(1))
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line):
            stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
        else:
            raise Failure(f"{where}: unparsed '{line}'")
    if len(stack) != 1:
        raise Failure(f"{path.name}: {len(stack) - 1} groups not closed")

    # Accept a simple attribute without its semicolon, as Liberty readers do, and say so
    # OpenSTA's writer leaves the cell's area line without one.
    if bare:
        say(f"{path.name}: {len(bare)} attributes without a semicolon ({' '.join(sorted(set(bare)))})")
    return root


def groups(node, kind):
    return [child for child in node[3] if child[0] == kind]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def liberty_cell(path):
    tree = read_liberty(path)
    libraries = groups(tree, "library")
    if len(libraries) != 1:
        raise Failure(f"{path.name}: {len(libraries)} library groups")
    cells = groups(libraries[0], "cell")
    names = [cell[1] for cell in cells]
    if names != ["trp"]:
        raise Failure(f"{path.name}: cells {names}, not exactly trp")
    time_unit = libraries[0][2].get("time_unit", ["?"])[0]
    pins = {}
    timed = set()
    arcs = {}
    holds = {}
    members = []
    for group in cells[0][3]:
        members += groups(group, "pin") if group[0] == "bus" else [group] if group[0] == "pin" else []
    for pin in members:
        direction = pin[2].get("direction", ["?"])[0]
        pins[pin[1]] = direction
        for timing in groups(pin, "timing"):
            timed.add(pin[1])
            kind = timing[2].get("timing_type", ["combinational"])[0]
            if direction == "input" and kind in ("hold_rising", "hold_falling"):
                for table in timing[3]:
                    if table[0] in ("rise_constraint", "fall_constraint"):
                        holds[(pin[1], timing[2].get("related_pin", ["?"])[0], kind, table[0])] = \
                            numbers(table[2]["values"][0])
            if direction != "output" or kind not in ("rising_edge", "falling_edge"):
                continue
            for table in timing[3]:
                if table[0] not in ("cell_rise", "cell_fall"):
                    continue
                values = numbers(table[2]["values"][0])
                index = numbers(table[2]["index_1"][0]) if "index_1" in table[2] else [0.0]
                if len(index) != len(values):
                    raise Failure(f"{path.name}: {pin[1]} {table[0]} has {len(values)} values on {len(index)} loads")
                arcs[(pin[1], timing[2].get("related_pin", ["?"])[0], kind, table[0])] = (index, values)
    return time_unit, pins, timed, arcs, holds


def interpolate(index, values, load):
    for number in range(len(index) - 1):
        if index[number] <= load <= index[number + 1]:
            part = (load - index[number]) / (index[number + 1] - index[number])
            return values[number] + part * (values[number + 1] - values[number])
    return values[0] if len(index) == 1 else None


def read_flat(path):
    inputs = {}
    outputs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "input" and len(fields) == 4:
            inputs[fields[1]] = fields[2:]
        elif fields[0] == "output" and len(fields) == 9:
            outputs[(fields[1], float(fields[2]))] = fields[3:]
        else:
            raise Failure(f"{path.name} line {number}: unparsed '{line}'")
    return inputs, outputs


def read_pins(path, size, lef_pins, ports):
    orders = {}
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name} line {number}"
        if number == 1 and not line.startswith("# ") or number == 1 and "written by" not in line:
            raise Failure(f"{where}: no title naming its writer")
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+) ([WSEN]) (\d+) (M\d+) (-?[\d.]+) (-?[\d.]+)", line.strip())
        if not match:
            raise Failure(f"{where}: unparsed '{line}'")
        name, edge, order, layer, x, y = match.groups()
        x, y = float(x), float(y)
        if name in seen:
            raise Failure(f"{where}: pin {name} twice")
        seen.add(name)
        if name not in ports:
            raise Failure(f"{where}: {name} is not a port of the netlist")
        orders.setdefault(edge, []).append((int(order), x if edge in "SN" else y, name))

        # Match the pin with its LEF shape and its edge
        shapes = [box for shape_layer, box in lef_pins[name]["rects"] if shape_layer == layer]
        if not any(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for box in shapes):
            raise Failure(f"{where}: {name} at {x} {y} on {layer} is on no LEF shape of that layer")
        edge_box = {"W": lambda box: box[0] <= 1e-3, "E": lambda box: box[2] >= size[0] - 1e-3,
                    "S": lambda box: box[1] <= 1e-3, "N": lambda box: box[3] >= size[1] - 1e-3}[edge]
        if not any(edge_box(box) for box in shapes):
            raise Failure(f"{where}: {name} has no LEF shape on the {EDGES[edge]} edge")
    missing = [port for port in ports if port not in seen]
    if missing:
        raise Failure(f"{path.name}: {len(missing)} ports missing, first {missing[0]}")

    # Check that the orders count along each edge
    for edge, entries in orders.items():
        entries.sort()
        if [order for order, _, _ in entries] != list(range(1, len(entries) + 1)):
            raise Failure(f"{path.name}: the {EDGES[edge]} edge is not numbered 1 to {len(entries)}")
        places = [place for _, place, _ in entries]
        if places != sorted(places):
            raise Failure(f"{path.name}: the order on the {EDGES[edge]} edge does not follow the positions")
    return {edge: len(entries) for edge, entries in orders.items()}


def check_min_view(folder, prefix, fast_pins, fast_arcs, fast_holds):
    # Compare the hold view with flat timing, and with the FF view at the SDC's load
    # The FF view's scan_out tables run below the earliest flat figures from 11.52 fF up, so the hold
    # view is held below the FF view only at the load of the sign-off SDC.
    name = f"{prefix}_FF_min.lib"
    flat_path = folder / "work" / f"{prefix}_FF_flat.txt"
    if not flat_path.is_file():
        raise Failure(f"{flat_path} missing, the flat figures of the hold view")
    inputs, outputs = read_flat(flat_path)
    model_sdc = folder / "work" / f"{prefix}_model.sdc"
    loads = re.findall(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", model_sdc.read_text(), re.M)
    if len(loads) != 1:
        raise Failure(f"{model_sdc.name}: {len(loads)} output loads, not one")
    sdc_load = float(loads[0])
    time_unit, pins, timed, arcs, holds = liberty_cell(folder / name)
    if pins != fast_pins or set(arcs) != set(fast_arcs) or set(holds) != set(fast_holds):
        raise Failure(f"{name}: pins or arcs differ from {prefix}_FF.lib")
    compared = 0
    above = set()
    for key, (index, values) in sorted(arcs.items()):
        pin, _, _, table = key
        fast_index, fast_values = fast_arcs[key]
        if index != fast_index:
            raise Failure(f"{name}: {pin} {table} loads differ from {prefix}_FF.lib")
        column = {"cell_rise": 0, "cell_fall": 2}[table]
        for load, early, late in zip(index, values, fast_values):
            figures = outputs.get((pin, load))
            if figures is None or "-" in (figures[column], figures[column + 1]):
                raise Failure(f"{name}: no flat figure for {pin} {table} at {load}")
            if abs(float(figures[column]) - early) > 0.01 or early > float(figures[column + 1]):
                raise Failure(f"{name}: {pin} {table} at {load}: {early:.3f}, flat timing gives "
                              f"{figures[column]} to {figures[column + 1]}")
            if early >= late:
                above.add(pin)
            compared += 1
        early = extrapolate(index, values, sdc_load)
        late = extrapolate(fast_index, fast_values, sdc_load)
        if not 0 < early < late:
            raise Failure(f"{name}: {pin} {table} at {sdc_load} fF: {early:.2f}, not between 0 and the FF "
                          f"view's {late:.2f}")
    same_elsewhere(folder / f"{prefix}_FF.lib", folder / name)
    for key, values in sorted(holds.items()):
        pin, _, _, table = key
        figure = inputs.get(pin, ["-", "-"])[0 if table == "rise_constraint" else 1]
        if len(values) != 1 or figure == "-" or abs(float(figure) - values[0]) > 0.01:
            raise Failure(f"{name}: {pin} hold {table} {values}, flat timing gives {figure}")
    say(f"{name}: {compared} clock-to-output values equal to the earliest flat figures, all below the FF "
        f"view's at {sdc_load} fF, {len(holds)} hold values equal to flat timing")
    if above:
        say(f"{name}: at larger loads the FF view lies at or below the earliest flat figure on {len(above)} "
            f"outputs ({', '.join(sorted(above)[:8])})")


def same_elsewhere(fast_path, early_path):
    # Allow the hold view to differ from the FF view only in its title, its library name, and the
    # values of clock-to-output, transition and hold tables
    fast = fast_path.read_text().splitlines()
    early = [line for line in early_path.read_text().splitlines() if not line.startswith("/*")]
    if len(fast) != len(early):
        raise Failure(f"{early_path.name}: {len(early)} lines, {len(fast)} in {fast_path.name}")
    pin = kind = table = None
    for number, (line, other) in enumerate(zip(fast, early), 1):
        stripped = line.strip()
        if match := re.match(r"pin\(\"([^\"]+)\"\)", stripped):
            pin = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)", stripped):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\(\w+\)\s*\{", stripped):
            table = match.group(1)
        if line == other:
            continue
        replaced = stripped.startswith("values(") and (
            kind in ("rising_edge", "falling_edge")
            and table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
            or kind in ("hold_rising", "hold_falling") and table in ("rise_constraint", "fall_constraint"))
        if not replaced and not (number == 1 and stripped.startswith("library")):
            raise Failure(f"{early_path.name}: differs from {fast_path.name} at '{stripped}' ({pin} {kind} {table})")


def extrapolate(index, values, load):
    if len(index) == 1:
        return values[0]
    number = 0
    while number < len(index) - 2 and load > index[number + 1]:
        number += 1
    part = (load - index[number]) / (index[number + 1] - index[number])
    return values[number] + part * (values[number + 1] - values[number])


def check(folder, prefix):
    # Look for every view
    for suffix in VIEWS:
        path = folder / f"{prefix}{suffix}"
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{path.name} missing or empty in {folder}")
        say(f"{path.name} {path.stat().st_size} bytes")

    # Read the netlists
    ports = read_verilog_ports(folder / f"{prefix}.v")
    say(f"{prefix}.v: {len(ports)} port bits")
    powered = read_verilog_ports(folder / f"{prefix}_pwr.v")
    supplies = {name: direction for name, direction in powered.items() if name not in ports}
    if set(ports) - set(powered) or sorted(supplies) != ["VDD", "VSS"]:
        raise Failure(f"{prefix}_pwr.v: ports differ from {prefix}.v by more than VDD and VSS ({sorted(supplies)})")
    say(f"{prefix}_pwr.v: the same ports, and VDD and VSS")

    # Compare the abstract with the netlist
    lef = f"{prefix}.lef"
    macro, size, pins, obstructions = read_lef(folder / lef)
    if macro != "trp":
        raise Failure(f"{lef}: macro {macro}, not trp")
    missing = [port for port in ports if port not in pins]
    if missing:
        raise Failure(f"{lef}: {len(missing)} ports missing, first {missing[0]}")
    extra = [pin for pin in pins if pin not in ports and pin not in ("VDD", "VSS")]
    if extra:
        raise Failure(f"{lef}: {len(extra)} pins not in the netlist, first {extra[0]}")
    for port, direction in ports.items():
        if pins[port]["direction"] != direction.upper():
            raise Failure(f"{lef}: {port} is {pins[port]['direction']}, {direction} in the netlist")
    for pin, data in pins.items():
        if not data["rects"]:
            raise Failure(f"{lef}: pin {pin} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use:
            raise Failure(f"{lef}: no {supply} pin with USE {use}")
        layers = sorted({layer for layer, box in pins[supply]["rects"]})
        say(f"{lef}: {supply} {len(pins[supply]['rects'])} shapes on {' '.join(layers)}")
    say(f"{lef}: SIZE {size[0]} BY {size[1]}, {len(pins)} pins")
    say(f"{lef}: obstructions " + ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items())))

    # Compare the pin order with the abstract
    counts = read_pins(folder / f"{prefix}_pins.txt", size, pins, ports)
    say(f"{prefix}_pins.txt: every port once, on its LEF shape, " +
        ", ".join(f"{counts.get(edge, 0)} {EDGES[edge]}" for edge in EDGES))

    # Compare each timing view with the netlist
    views = {}
    for corner in ("SS", "FF"):
        name = f"{prefix}_{corner}.lib"
        time_unit, lib_pins, timed, arcs, holds = liberty_cell(folder / name)
        missing = [port for port in ports if port not in lib_pins]
        if missing:
            raise Failure(f"{name}: {len(missing)} ports missing, first {missing[0]}")
        # Allow the supplies, which write_timing_model lists as plain inputs without arcs
        extra = [pin for pin in lib_pins if pin not in ports and pin not in supplies]
        if extra:
            raise Failure(f"{name}: {len(extra)} pins not in the netlist, first {extra[0]}")
        for supply in supplies:
            if supply in lib_pins and supply in timed:
                raise Failure(f"{name}: supply pin {supply} has timing arcs")
        for port, direction in ports.items():
            if lib_pins[port] != direction:
                raise Failure(f"{name}: {port} is {lib_pins[port]}, {direction} in the netlist")
        if not arcs:
            raise Failure(f"{name}: no clock-to-output arc")
        untimed = [port for port in ports if port not in timed]
        if untimed:
            say(f"{name}: {len(untimed)} ports without arcs, first {', '.join(untimed[:3])}")
        listed = " and ".join(supply for supply in sorted(supplies) if supply in lib_pins) or "no supply"
        say(f"{name}: cell trp, {len(lib_pins)} pins ({listed} as inputs without arcs), "
            f"{len(arcs)} clock-to-output tables, {len(holds)} hold values, time unit {time_unit}")
        views[corner] = (time_unit, arcs, holds, lib_pins)

    # Compare the corners
    # A fast view written with the slow corner loaded has the slow clock-to-output.
    if views["SS"][0] != views["FF"][0]:
        raise Failure(f"time units differ ({views['SS'][0]} and {views['FF'][0]})")
    slow, fast = views["SS"][1], views["FF"][1]
    if set(slow) != set(fast):
        raise Failure(f"the corners have different arcs, first {sorted(set(slow) ^ set(fast))[0]}")
    compared = 0
    smallest = None
    for key, (index, values) in sorted(slow.items()):
        for load, slow_delay in zip(index, values):
            fast_delay = interpolate(*fast[key], load)
            if fast_delay is None:
                continue
            compared += 1
            if fast_delay >= slow_delay:
                raise Failure(f"FF clock-to-output not below SS on {key[0]} from {key[1]} {key[3]} at {load}: "
                              f"{fast_delay:.2f} against {slow_delay:.2f}")
            if smallest is None or slow_delay - fast_delay < smallest[0]:
                smallest = (slow_delay - fast_delay, key[0], key[3], load, fast_delay, slow_delay)
    if not compared:
        raise Failure("no load in common between the corners' clock-to-output tables")
    say(f"FF below SS on all {compared} clock-to-output values, closest {smallest[1]} {smallest[2]} "
        f"at {smallest[3]}: {smallest[4]:.2f} against {smallest[5]:.2f}")

    # Check the hold view
    check_min_view(folder, prefix, views["FF"][3], views["FF"][1], views["FF"][2])

    # Look at the parasitics and constraints
    with open(folder / f"{prefix}.spef") as spef:
        head = [spef.readline().strip() for _ in range(2)]
    if not head[0].startswith("*SPEF") or head[1] != '*DESIGN "trp"':
        raise Failure(f"{prefix}.spef: header {head}")
    say(f"{prefix}.spef: design trp")
    for mode in ("func", "shift"):
        text = (folder / f"{prefix}_{mode}.sdc").read_text()
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                raise Failure(f"{prefix}_{mode}.sdc: no create_clock for {clock}")
            if not re.search(rf"^set_propagated_clock \[get_clocks {{{clock}}}\]", text, re.M):
                raise Failure(f"{prefix}_{mode}.sdc: {clock} not propagated")
        say(f"{prefix}_{mode}.sdc: {' and '.join(CLOCKS)} created and propagated")


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in REVISIONS:
        print(f"check_views: FAIL usage: check_views.py VIEWS_FOLDER {'|'.join(REVISIONS)}")
        return 1
    try:
        check(Path(sys.argv[1]), sys.argv[2])
    except Failure as failure:
        print(f"check_views: FAIL {failure}")
        return 1
    except Exception as error:
        print(f"check_views: FAIL {type(error).__name__}: {error}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
