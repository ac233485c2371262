#!/usr/bin/env python3
# Hand-off view check

import re
import sys
from pathlib import Path

VIEWS = ["trp.gds", "trp.lef", "trp_SS.lib", "trp_FF.lib", "trp.v", "trp_pwr.v", "trp.spef", "trp_func.sdc", "trp_shift.sdc"]
CLOCKS = ["gpu_clk", "ring_clk"]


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
    members = []
    for group in cells[0][3]:
        members += groups(group, "pin") if group[0] == "bus" else [group] if group[0] == "pin" else []
    for pin in members:
        direction = pin[2].get("direction", ["?"])[0]
        pins[pin[1]] = direction
        for timing in groups(pin, "timing"):
            timed.add(pin[1])
            kind = timing[2].get("timing_type", ["combinational"])[0]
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
    return time_unit, pins, timed, arcs


def interpolate(index, values, load):
    for number in range(len(index) - 1):
        if index[number] <= load <= index[number + 1]:
            part = (load - index[number]) / (index[number + 1] - index[number])
            return values[number] + part * (values[number + 1] - values[number])
    return values[0] if len(index) == 1 else None


def check(folder):
    # Look for every view
    for name in VIEWS:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{name} missing or empty in {folder}")
        say(f"{name} {path.stat().st_size} bytes")

    # Read the netlists
    ports = read_verilog_ports(folder / "trp.v")
    say(f"trp.v: {len(ports)} port bits")
    powered = read_verilog_ports(folder / "trp_pwr.v")
    supplies = {name: direction for name, direction in powered.items() if name not in ports}
    if set(ports) - set(powered) or sorted(supplies) != ["VDD", "VSS"]:
        raise Failure(f"trp_pwr.v: ports differ from trp.v by more than VDD and VSS ({sorted(supplies)})")
    say("trp_pwr.v: the same ports, and VDD and VSS")

    # Compare the abstract with the netlist
    macro, size, pins, obstructions = read_lef(folder / "trp.lef")
    if macro != "trp":
        raise Failure(f"trp.lef: macro {macro}, not trp")
    missing = [port for port in ports if port not in pins]
    if missing:
        raise Failure(f"trp.lef: {len(missing)} ports missing, first {missing[0]}")
    extra = [pin for pin in pins if pin not in ports and pin not in ("VDD", "VSS")]
    if extra:
        raise Failure(f"trp.lef: {len(extra)} pins not in the netlist, first {extra[0]}")
    for port, direction in ports.items():
        if pins[port]["direction"] != direction.upper():
            raise Failure(f"trp.lef: {port} is {pins[port]['direction']}, {direction} in the netlist")
    for pin, data in pins.items():
        if not data["rects"]:
            raise Failure(f"trp.lef: pin {pin} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use:
            raise Failure(f"trp.lef: no {supply} pin with USE {use}")
        layers = sorted({layer for layer, box in pins[supply]["rects"]})
        say(f"trp.lef: {supply} {len(pins[supply]['rects'])} shapes on {' '.join(layers)}")
    say(f"trp.lef: SIZE {size[0]} BY {size[1]}, {len(pins)} pins")
    say("trp.lef: obstructions " + ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items())))

    # Compare each timing view with the netlist
    views = {}
    for corner in ("SS", "FF"):
        name = f"trp_{corner}.lib"
        time_unit, lib_pins, timed, arcs = liberty_cell(folder / name)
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
            f"{len(arcs)} clock-to-output tables, time unit {time_unit}")
        views[corner] = (time_unit, arcs)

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

    # Look at the parasitics and constraints
    with open(folder / "trp.spef") as spef:
        head = [spef.readline().strip() for _ in range(2)]
    if not head[0].startswith("*SPEF") or head[1] != '*DESIGN "trp"':
        raise Failure(f"trp.spef: header {head}")
    say("trp.spef: design trp")
    for mode in ("func", "shift"):
        text = (folder / f"trp_{mode}.sdc").read_text()
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                raise Failure(f"trp_{mode}.sdc: no create_clock for {clock}")
            if not re.search(rf"^set_propagated_clock \[get_clocks {{{clock}}}\]", text, re.M):
                raise Failure(f"trp_{mode}.sdc: {clock} not propagated")
        say(f"trp_{mode}.sdc: {' and '.join(CLOCKS)} created and propagated")


def main():
    if len(sys.argv) != 2:
        print("check_views: FAIL usage: check_views.py VIEWS_FOLDER")
        return 1
    try:
        check(Path(sys.argv[1]))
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
