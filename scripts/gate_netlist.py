#!/usr/bin/env python3
# Gate netlist models and scan chain trace
#
# Usage: gate_netlist.py models NETLIST CELLS.v [--model MACRO.v]...
#        gate_netlist.py chains NETLIST CHAINS.txt

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def fail(message):
    print(f"gate_netlist: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token[1:-1].replace("\\\n", "") if token[0] == '"' else token


class TokenStream:
    def __init__(self, tokens):
        self.tokens = tokens
        self.held = []

    def next(self):
        if self.held:
            return self.held.pop()
        token = next(self.tokens, None)
        if token is None:
            fail("a Liberty cell group ends early")
        return token

    def put_back(self, token):
        self.held.append(token)


def parse_group(stream, kind, args):
    group = Group(kind, args)
    while True:
        name = stream.next()
        if name == "}":
            return group
        separator = stream.next()
        if separator == ":":
            # Some kit cells leave out the semicolon, so a simple attribute is one token
            group.attributes[name] = stream.next()
            following = stream.next()
            if following != ";":
                stream.put_back(following)
        elif separator == "(":
            values = []
            while (token := stream.next()) != ")":
                if token != ",":
                    values.append(token)
            after = stream.next()
            if after == "{":
                group.groups.append(parse_group(stream, name, values))
            else:
                group.attributes.setdefault(name, values)
                if after != ";":
                    stream.put_back(after)
        else:
            fail(f"unexpected Liberty token {separator!r} after {name!r}")


def cell_text(text, start):
    """The cell group that starts at text[start], up to its closing brace."""
    depth, position = 0, text.index("{", start)
    quoted = False
    for index in range(position, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("a Liberty cell group is not closed")


def read_cells(wanted, library_dir):
    """{name: Group} of the wanted cells, from the SS corner of each threshold flavour in use."""
    cells = {}
    flavours = {name.rsplit("_", 1)[-1] for name in wanted if "_ASAP7_75t_" in name}
    for flavour in sorted(flavours & FLAVOURS.keys()):
        paths = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{FLAVOURS[flavour]}_SS_nldm_*.lib*")))
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
            for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
                if match.group(1) in wanted and match.group(1) not in cells:
                    stream = TokenStream(liberty_tokens(cell_text(text, match.start())))
                    kind, _, name, _, _ = (stream.next() for _ in range(5))
                    cells[name] = parse_group(stream, kind, [name])
    return cells


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot read the Liberty function {text!r}")
        return ("name", token)

    node = alternatives()
    if position != len(tokens):
        fail(f"cannot read the Liberty function {text!r}")
    return node


def verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def expression(text):
    return verilog(parse_function(text))


# Cell models

STATE_VALUES = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def pins_of(cell):
    return [(name, pin) for pin in cell.all("pin") for name in pin.args]


def storage_lines(cell):
    if cell.all("latch"):
        fail(f"{cell.args[0]} is a latch, which has no model here")
    lines = []
    for group in cell.all("ff"):
        state, inverse = group.args
        clear, preset = group.get("clear"), group.get("preset")
        both = STATE_VALUES.get(group.get("clear_preset_var1", "X"), "1'bx")
        lines.append(f"reg {state};")
        lines.append(f"wire {inverse} = ~{state};")
        forces = []
        if clear:
            lines.append(f"wire clear_active = {expression(clear)};")
            forces.append("clear_active")
        if preset:
            lines.append(f"wire preset_active = {expression(preset)};")
            forces.append("preset_active")

        # Take an unknown clear or preset as unknown state, so a floating reset is never read as released
        force = ""
        if clear and preset:
            force = (f"if (clear_active === 1'b1 && preset_active === 1'b1) {state} <= {both}; "
                     f"else if (clear_active === 1'b1) {state} <= 1'b0; "
                     f"else if (preset_active === 1'b1) {state} <= 1'b1; "
                     f"else if (clear_active !== 1'b0 || preset_active !== 1'b0) {state} <= 1'bx; else ")
        elif clear:
            force = (f"if (clear_active === 1'b1) {state} <= 1'b0; "
                     f"else if (clear_active !== 1'b0) {state} <= 1'bx; else ")
        elif preset:
            force = (f"if (preset_active === 1'b1) {state} <= 1'b1; "
                     f"else if (preset_active !== 1'b0) {state} <= 1'bx; else ")

        lines.append(f"wire clocked = {expression(group.get('clocked_on'))};")
        lines.append(f"wire next_state = {expression(group.get('next_state'))};")
        events = " or ".join(["posedge clocked"] + [f"posedge {signal}" for signal in forces])
        lines.append(f"always @({events}) {force}{state} <= next_state;")
    return lines


def clock_gate_lines(cell):
    kind = cell.get("clock_gating_integrated_cell", "")
    if not kind.startswith(("latch_posedge", "latch_negedge")):
        fail(f"{cell.args[0]} is a clock gate of kind {kind!r}, which has no model here")
    pins = dict(pins_of(cell))
    clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
    enables = [name for name, pin in pins.items()
               if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
    state = next(name for name, pin in pins.items() if pin.get("direction") == "internal")
    open_level = "1'b0" if kind.startswith("latch_posedge") else "1'b1"
    closed_level = "1'b1" if kind.startswith("latch_posedge") else "1'b0"

    # Open the latch on the inactive clock phase, and take an unknown clock as unknown state
    return [
        f"reg {state};",
        f"wire enable_or_test = {' | '.join(enables)};",
        f"always @({clock} or enable_or_test) if ({clock} === {open_level}) {state} <= enable_or_test; "
        f"else if ({clock} !== {closed_level} && {state} !== enable_or_test) {state} <= 1'bx;",
    ]


def cell_module(cell):
    name = cell.args[0]
    pins = pins_of(cell)
    ports = [(pin_name, pin.get("direction")) for pin_name, pin in pins if pin.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    if cell.all("statetable"):
        body = clock_gate_lines(cell)
    else:
        body = storage_lines(cell)
    for pin_name, pin in pins:
        if pin.get("direction") not in ("output", "inout"):
            continue
        function = pin.get("function") or pin.get("state_function")
        if not function:
            fail(f"{name}/{pin_name} has no function")
        if pin.get("three_state"):
            fail(f"{name}/{pin_name} is a three-state output, which has no model here")
        body.append(f"assign {pin_name} = {expression(function)};")
    lines += [f"  {line}" for line in body]
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist reading

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]", re.S)


def netlist_tokens(text):
    for match in NETLIST_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("//", "/*")):
            continue
        yield token[1:] if token[0] == "\\" else token


class Netlist:
    def __init__(self, path):
        self.ports = {}        # port name: (direction, width or None)
        self.instances = []    # (master, name, {pin: [bit names]})
        self.assigns = []      # (left bit, right bit)
        text = open(path, errors="replace").read()
        tokens = list(netlist_tokens(text))
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat module")
        self._parse(tokens, tokens.index(";", modules[0]) + 1)

    def _bits(self, tokens, index):
        """The bit names of one connection expression, and the index after it."""
        token = tokens[index]
        if token == "{":
            bits, index = [], index + 1
            while tokens[index] != "}":
                more, index = self._bits(tokens, index)
                bits += more
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            if not re.fullmatch(r"[bB][01xXzZ]+", value) or len(value) - 1 != int(width):
                fail(f"cannot read the constant {token}")
            return [f"1'b{bit.lower()}" for bit in value[1:]], index + 1
        if tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], index + 6
            return [f"{token}[{tokens[index + 2]}]"], index + 4
        width = self.widths.get(token)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], index + 1
        return [token], index + 1

    def _parse(self, tokens, index):
        self.widths = {}
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    if width:
                        self.widths[tokens[index]] = width
                    if word != "wire":
                        self.ports[tokens[index]] = (word, width)
                    index += 1
                    if tokens[index] == ";":
                        break
                    index += 1
                index += 1
            elif word == "assign":
                left, index = self._bits(tokens, index + 1)
                right, index = self._bits(tokens, index + 1)
                self.assigns += list(zip(left, right))
                index += 1
            else:
                master, name, index = word, tokens[index + 1], index + 2
                if tokens[index] == "#":
                    fail(f"instance {name} has parameters, which this reader does not take")
                connections = {}
                index += 1
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        connections[pin] = []
                        index += 4
                        continue
                    bits, index = self._bits(tokens, index + 3)
                    connections[pin] = bits
                    index += 1
                self.instances.append((master, name, connections))
                index += 2

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits


# Commands

def write_models(arguments):
    netlist = Netlist(arguments.netlist)
    defined = set()
    for path in arguments.model:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = {}
    for master, _, connections in netlist.instances:
        used[master] = used.get(master, False) or bool(connections)
    wanted = set(used) - defined
    cells = read_cells(wanted, arguments.library)
    modules = []
    for name in sorted(wanted):
        if name in cells:
            modules.append(cell_module(cells[name]))
        elif not used[name]:
            modules.append(f"module {name} ();\nendmodule")
        else:
            fail(f"{name} is used in {arguments.netlist} but has no Liberty cell or model")
    with open(arguments.output, "w") as handle:
        handle.write("// Cell models written by scripts/gate_netlist.py from the ASAP7 SS Liberty\n")
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(modules) + "\n")
    print(f"gate_netlist: {len(modules)} cell models for {len(netlist.instances)} instances in {arguments.output}")


def scan_flop(cell):
    """(data pin, output pin, inverts) of a scan flop, or None for any other cell."""
    flops = cell.all("ff")
    pins = dict(pins_of(cell))
    if len(flops) != 1 or "SI" not in pins or "SE" not in pins:
        return None
    state, inverse = flops[0].args
    next_state = parse_function(flops[0].get("next_state"))
    outputs = [(name, parse_function(pin.get("function"))) for name, pin in pins.items()
               if pin.get("direction") == "output" and pin.get("function")]
    if len(outputs) != 1:
        fail(f"{cell.args[0]} has {len(outputs)} outputs")
    output, function = outputs[0]
    seen = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            stored = evaluate(next_state, {"SI": scan_in, "SE": 1, "D": data})
            value = evaluate(function, {state: stored, inverse: 1 - stored})
            seen.add((scan_in, value))
    if seen == {(0, 0), (1, 1)}:
        return "SI", output, False
    if seen == {(0, 1), (1, 0)}:
        return "SI", output, True
    fail(f"{cell.args[0]} does not pass SI to {output} with SE high")


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell of that function, else None."""
    pins = pins_of(cell)
    inputs = [name for name, pin in pins if pin.get("direction") == "input"]
    outputs = [(name, pin) for name, pin in pins if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1].get("function") or cell.all("ff") or cell.all("latch"):
        return None
    function = parse_function(outputs[0][1].get("function"))
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def trace_chains(arguments):
    netlist = Netlist(arguments.netlist)
    cells = read_cells({master for master, _, _ in netlist.instances}, arguments.library)
    outputs = {name: {pin_name for pin_name, pin in pins_of(cell) if pin.get("direction") == "output"} for name, cell in cells.items()}
    driver = {}
    for master, name, connections in netlist.instances:
        for pin, bits in connections.items():
            if pin in outputs.get(master, ()) and len(bits) == 1:
                driver[bits[0]] = (master, name, pin, connections)
    aliases = {left: right for left, right in netlist.assigns}
    inputs = set(netlist.port_bits("input"))

    def clock_root(net):
        for _ in range(64):
            while net in aliases:
                net = aliases[net]
            if net in inputs:
                return net
            if net not in driver:
                return f"undriven net {net}"
            master, name, pin, connections = driver[net]
            cell = cells[master]
            if cell.all("statetable"):
                clock = [other for other, pin_group in pins_of(cell) if pin_group.get("clock_gate_clock_pin") == "true"]
                net = (connections.get(clock[0]) or [None])[0] if clock else None
            elif buffer_kind(cell):
                net = next((bits[0] for other, bits in connections.items() if other != pin and bits), None)
            else:
                return f"{name} ({master})"
            if net is None:
                return f"{name} ({master}) with an open clock input"
        return "a clock path over 64 cells deep"

    flops = [name for master, name, _ in netlist.instances if master in cells and scan_flop(cells[master])]
    scan_outputs = sorted((bit for bit in netlist.port_bits("output") if re.fullmatch(rf"{arguments.scan_out}\[\d+\]", bit)),
                          key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    if not scan_outputs:
        fail(f"{arguments.netlist} has no {arguments.scan_out} port")

    # Walk back from each scan_out through buffers, inverters and scan flops
    lines, failures, on_chains = [], 0, set()
    for port in scan_outputs:
        chain = int(re.search(r"\[(\d+)\]", port).group(1))
        net, length, inversions, clock_nets, broken = port, 0, 0, set(), None
        visited = set()
        while True:
            while net in aliases:
                net = aliases[net]
            if net == f"{arguments.scan_in}[{chain}]":
                break
            if net in inputs:
                broken = f"reaches input {net}, not {arguments.scan_in}[{chain}]"
                break
            if net in visited:
                broken = f"loops at net {net}"
                break
            visited.add(net)
            if net not in driver:
                broken = f"net {net} has no driver"
                break
            master, name, pin, connections = driver[net]
            flop = scan_flop(cells[master])
            kind = buffer_kind(cells[master])
            if flop:
                length += 1
                inversions += flop[2]
                on_chains.add(name)
                clock_nets.add((connections.get("CLK") or [None])[0])
                net = (connections.get(flop[0]) or [None])[0]
            elif kind:
                inversions += kind == "inverter"
                net = next((bits[0] for other, bits in connections.items() if other != pin and bits), None)
            else:
                broken = f"net {net} is driven by {name} ({master}), which is neither a scan flop nor a buffer"
                break
            if net is None:
                broken = f"instance {name} has no scan input net"
                break
        clocks = sorted({clock_root(net) for net in clock_nets})
        if not broken and len(clocks) != 1:
            broken = f"its flops are clocked from {', '.join(clocks) or 'nothing'}"
        if broken:
            failures += 1
            lines.append(f"chain {chain} broken after {length} flops: {broken}")
        else:
            lines.append(f"chain {chain} length {length} inversions {inversions} clock {clocks[0]}")

    # Every scan flop lies on exactly one chain
    off = sorted(set(flops) - on_chains)
    summary = f"scan flops {len(flops)} on chains {len(on_chains)}"
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    for line in lines + [summary]:
        print(f"gate_netlist: {line}")
    if off and not failures:
        print(f"gate_netlist: FAIL, {len(off)} scan flops are on no chain, for example {off[0]}", file=sys.stderr)
        sys.exit(1)
    if failures:
        print(f"gate_netlist: FAIL, {failures} broken chains", file=sys.stderr)
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("netlist")
    models.add_argument("output")
    models.add_argument("--model", action="append", default=[], help="Verilog that defines some masters, such as macros")
    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("output")
    chains.add_argument("--scan-in", default="scan_in")
    chains.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.library):
        fail(f"no Liberty folder {arguments.library}")
    {"models": write_models, "chains": trace_chains}[arguments.command](arguments)


if __name__ == "__main__":
    main()
