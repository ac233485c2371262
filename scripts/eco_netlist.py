#!/usr/bin/env python3
# Netlists, functions and checks for the ECO patch

import argparse
import collections
import gzip
import itertools
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)
KEPT_WIRE = re.compile(r"\(\*\s*keep\s*=\s*1'b1\s*\*\)\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)")
COMMENT = re.compile(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", re.DOTALL)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
LEAF_MASTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
SCAN_MASTER = {re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$"): r"SDFHx\1_ASAP7_75t_\2"}
TIE_MASTERS = {"0": ("TIELOx1_ASAP7_75t_L", "L"), "1": ("TIEHIx1_ASAP7_75t_L", "H")}
CONSTANT_NET = {"0": "$const0", "1": "$const1"}


def fail(message):
    print(f"eco_patch: error: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"eco_patch: {message}", flush=True)


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def family(master):
    """Cell function without drive strength and threshold flavour."""
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_[A-Z]+)$", "", master)


# Database dump
class Database:
    def __init__(self, path):
        self.pins = collections.defaultdict(dict)
        self.master_type = {}
        self.ports = {}
        self.port_net = {}
        self.insts = {}
        self.conns = collections.defaultdict(dict)
        self.net_pins = collections.defaultdict(list)
        self.net_ports = collections.defaultdict(list)
        self.net_type = {}
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "M":
                    _, master, pin, direction, signal, master_type = fields
                    self.pins[master][pin] = (direction, signal)
                    self.master_type[master] = master_type
                elif kind == "B":
                    _, name, direction, net = fields
                    self.ports[name] = direction
                    if net:
                        self.port_net[name] = net
                        self.net_ports[net].append(name)
                elif kind == "I":
                    _, name, master, status, x, y, width, height, _orient = fields
                    self.insts[name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                        "width": int(width), "height": int(height)}
                elif kind == "P":
                    _, inst, pin, net = fields
                    self.conns[inst][pin] = net
                    self.net_pins[net].append((inst, pin))
                elif kind == "N":
                    _, net, signal = fields
                    self.net_type[net] = signal
        self.registers = {}
        for name, inst in self.insts.items():
            if LEAF_MASTER.match(inst["master"]) and not inst["master"].startswith("ICG"):
                self.registers[register_name(name)] = name
        say(f"database: {len(self.insts)} instances, {len(self.net_type)} nets, {len(self.ports)} ports")

    def direction(self, inst, pin):
        return self.pins[self.insts[inst]["master"]][pin][0]

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        for port in self.net_ports.get(net, []):
            if self.ports[port] == "INPUT":
                return None, port
        return None

    def loads(self, net):
        result = [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.direction(inst, pin) == "INPUT"]
        result += [(None, port) for port in self.net_ports.get(net, []) if self.ports[port] == "OUTPUT"]
        return result

    def center(self, inst):
        item = self.insts[inst]
        return item["x"] + item["width"] / 2, item["y"] + item["height"] / 2


# Structural netlist
class Netlist:
    def __init__(self, path, database, label):
        self.label = label
        self.database = database
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        if path:
            self.parse(path)
            say(f"{label} netlist: {len(self.cells)} cells, {len(self.driver)} driven nets")

    def add_port(self, bit, kind):
        self.ports[bit] = kind
        if kind == "input":
            self.driver[bit] = ("port", bit)
        else:
            self.loads[bit].append(("port", bit))

    def parse(self, path):
        with open(path) as file:
            text = file.read()
        self.kept = set()
        for match in KEPT_WIRE.finditer(text):
            name = match.group(3)
            name = name[1:].replace("[", "\\[").replace("]", "\\]") if name.startswith("\\") else name
            if match.group(1) is None:
                self.kept.add(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                self.kept.update(f"{name}[{index}]" for index in range(high, low + step, step))
        text = COMMENT.sub(" ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                # The database escapes the brackets of an escaped name
                value = ("name", value[1:].replace("[", "\\[").replace("]", "\\]"))
            elif kind == "word":
                value = ("name", value)
            else:
                value = (kind, value)
            tokens.append(value)
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if value == "module":
                self.module()
            elif value != "endmodule":
                fail(f"{self.label}: unexpected '{value}' outside a module")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def expect(self, symbol):
        token = self.next()
        if token[1] != symbol:
            fail(f"{self.label}: expected '{symbol}', found '{token[1]}'")

    def module(self):
        self.next()
        self.expect("(")
        while self.peek() != ")":
            self.next()
        self.expect(")")
        self.expect(";")
        while True:
            kind, value = self.next()
            if kind == "name" and value == "endmodule":
                return
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == "name" and value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.label}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    name = f"$assign{len(self.cells)}"
                    self.add_cell(name, "$assign", {"A": source, "Y": target}, {"A": "INPUT", "Y": "OUTPUT"})
            elif kind == "name":
                self.instance(value)
            else:
                fail(f"{self.label}: unexpected '{value}' in the module")

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next()[1])
            self.expect(":")
            lsb = int(self.next()[1])
            self.expect("]")
        names = [self.next()[1]]
        while self.peek() == ",":
            self.next()
            names.append(self.next()[1])
        self.expect(";")
        for name in names:
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output"):
                for bit in self.bits(name):
                    self.add_port(bit, kind)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.next()
        if value == "{":
            result = []
            while True:
                result += self.expression()
                if self.peek() == ",":
                    self.next()
                    continue
                self.expect("}")
                return result
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                fail(f"{self.label}: constant {value} holds x or z")
            number = int(digits[1:].replace("_", ""), base)
            width = int(width) if width else 32
            return [CONSTANT_NET[str((number >> bit) & 1)] for bit in range(width - 1, -1, -1)]
        if kind == "number":
            fail(f"{self.label}: unsized constant {value}")
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.bits(value)

    def instance(self, master):
        if self.peek() == "#":
            fail(f"{self.label}: parameterised instance of {master}")
        name = self.next()[1]
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
            pin_bits = self.pin_bits(master, pin, len(nets))
            for pin_bit, net in zip(pin_bits, nets):
                connections[pin_bit] = net
        self.expect(")")
        self.expect(";")
        if master not in self.database.pins:
            fail(f"{self.label}: master {master} of {name} is not in the database's libraries")
        directions = {pin: self.database.pins[master][pin][0] for pin in connections}
        self.add_cell(name, master, connections, directions)

    def pin_bits(self, master, pin, width):
        pins = self.database.pins.get(master, {})
        if width == 1 and pin in pins:
            return [pin]
        indexed = sorted((int(match.group(1)) for other in pins
                          for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)] if match), reverse=True)
        if len(indexed) != width:
            fail(f"{self.label}: pin {pin} of {master} has {len(indexed)} bits, connected to {width}")
        return [f"{pin}[{index}]" for index in indexed]

    def add_cell(self, name, master, connections, directions):
        self.cells[name] = {"master": master, "pins": connections, "dirs": directions}
        for pin, net in connections.items():
            if net in CONSTANT_NET.values():
                if directions[pin] == "OUTPUT":
                    fail(f"{self.label}: {name}/{pin} drives a constant")
                continue
            if directions[pin] == "OUTPUT":
                if net in self.driver:
                    fail(f"{self.label}: net {net} has two drivers")
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))

    def is_leaf(self, name):
        master = self.cells[name]["master"]
        return bool(LEAF_MASTER.match(master)) or self.database.master_type.get(master) == "BLOCK"

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports, with their nets."""
        result = {}
        for name, cell in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "INPUT":
                    result[(register_name(name), pin)] = net
        for bit, kind in self.ports.items():
            if kind == "output":
                result[(None, bit)] = bit
        return result


# Cell functions from Liberty
class Liberty:
    def __init__(self, paths):
        self.functions = {}
        self.areas = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = re.match(r'\s*"?([^")\s]+)"?\s*\)', chunk).group(1)
                area = re.search(r"\n\s*area\s*:\s*([0-9.eE+-]+)", chunk)
                if area:
                    self.areas.setdefault(name, float(area.group(1)))
                outputs = {}
                for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                    pin = re.match(r'\s*"?([^")\s]+)"?\s*\)', pin_chunk).group(1)
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_chunk)
                    direction = re.search(r"\n\s*direction\s*:\s*(\w+)", pin_chunk)
                    if function and direction and direction.group(1) == "output":
                        outputs[pin] = function.group(1)
                self.functions.setdefault(name, outputs)

    def table(self, master, pin, inputs):
        """On-set rows of an output over the given input order."""
        if master not in self.functions or pin not in self.functions[master]:
            fail(f"no Liberty function for {master}/{pin}")
        expression = Expression(self.functions[master][pin])
        rows = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            if expression.evaluate(dict(zip(inputs, values))):
                rows.append("".join(str(value) for value in values))
        return rows


class Expression:
    TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")

    def __init__(self, text):
        self.tokens = [token for token in self.TOKENS.findall(text)]
        self.text = text

    def evaluate(self, values):
        self.values = values
        self.position = 0
        result = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot parse Liberty function '{self.text}'")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        result = self.parse_and()
        while self.peek() in ("+", "|"):
            self.position += 1
            result = self.parse_and() | result
        return result

    def parse_and(self):
        result = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            result = self.parse_xor() & result
        return result

    def parse_xor(self):
        result = self.parse_unary()
        while self.peek() == "^":
            self.position += 1
            result = self.parse_unary() ^ result
        return result

    def parse_unary(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            return 1 - self.parse_unary()
        if token == "(":
            result = self.parse_or()
            if self.peek() != ")":
                fail(f"cannot parse Liberty function '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            result = int(token)
        elif token in self.values:
            result = self.values[token]
        else:
            fail(f"unknown pin '{token}' in Liberty function '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            result = 1 - result
        return result


# Functional classes of netlists
# The netlists go into one network whose inputs are the common leaves. A cut net of one netlist is
# read from a net of another, as the patched design will read it, and written out with its own
# driver. ABC's fraig merges every
# pair of nodes that its SAT sweep proves equal or complementary, so two nets match exactly when
# they end on the same node. A pair that the sweep cannot decide stays apart, which only makes the
# patch larger.
def functional_classes(netlists, liberty, cuts, workdir, tag, leaf_names=None):
    by_label = dict(netlists)
    names = {}
    inputs = []
    lines = []
    outputs = []

    def signal(label, netlist, net, driving=False):
        if net == "$const0" or net == "$const1":
            return net[1:]
        if not driving and net in cuts.get(label, {}):
            source_label, source_net, invert = cuts[label][net]
            name = signal(source_label, by_label[source_label], source_net)
            if invert:
                if ("inverted", name) not in names:
                    names[("inverted", name)] = f"c{len(names)}"
                    lines.append(f".names {name} {names[('inverted', name)]}\n0 1")
                name = names[("inverted", name)]
            return name
        driver = netlist.driver.get(net)
        if driver is None:
            return leaf(("undriven", label, net))
        if driver[0] == "port":
            return leaf(("port", net))
        _, cell, pin = driver
        if netlist.is_leaf(cell):
            return leaf(("leaf", (leaf_names or {}).get(cell) or register_name(cell), pin))
        return names.setdefault((label, net), f"n{len(names)}")

    def leaf(key):
        if key not in names:
            names[key] = f"i{len(names)}"
            inputs.append(names[key])
        return names[key]

    lines.append(".names const0")
    lines.append(".names const1\n1")
    tables = {}
    for label, netlist in netlists:
        for name, cell in netlist.cells.items():
            if netlist.is_leaf(name):
                continue
            cell_inputs = sorted(pin for pin, direction in cell["dirs"].items() if direction != "OUTPUT")
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] != "OUTPUT":
                    continue
                if cell["master"] == "$assign":
                    rows = ["1"]
                else:
                    table_key = (cell["master"], pin, tuple(cell_inputs))
                    if table_key not in tables:
                        tables[table_key] = liberty.table(cell["master"], pin, cell_inputs)
                    rows = tables[table_key]
                sources = [signal(label, netlist, cell["pins"][p]) for p in cell_inputs]
                lines.append(".names " + " ".join(sources + [signal(label, netlist, net, True)]))
                lines += [f"{row} 1" for row in rows]
        for net in sorted(set(netlist.driver) | set(netlist.loads)):
            outputs.append((label, net, signal(label, netlist, net, True)))
    output_names = {}
    for label, net, name in outputs:
        output_names[(label, net)] = f"o{len(output_names)}"
        lines.append(f".names {name} {output_names[(label, net)]}\n1 1")
    source = os.path.join(workdir, f"eco_match_{tag}.blif")
    result = os.path.join(workdir, f"eco_match_{tag}_fraig.blif")
    with open(source, "w") as file:
        file.write(".model eco_match\n.inputs " + " ".join(inputs) + "\n")
        file.write(".outputs " + " ".join(output_names.values()) + "\n")
        file.write("\n".join(lines) + "\n.end\n")
    say(f"{tag}: matching {len(output_names)} nets over {len(inputs)} leaves and cuts with ABC")
    command = f"read_blif {source}; strash; fraig -C 100000; write_blif {result}"
    if os.path.exists(result):
        os.remove(result)
    run = subprocess.run(["yosys-abc", "-q", command], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        fail(f"ABC failed: {run.stdout}{run.stderr}")

    # Read back each output as a node and a polarity
    definitions = {}
    with open(result) as file:
        text = file.read()
    for block in re.split(r"\n(?=\.)", text):
        if not block.startswith(".names"):
            continue
        rows = block.strip().split("\n")
        header = rows[0].split()[1:]
        definitions[header[-1]] = (header[:-1], [row.split() for row in rows[1:]])
    resolved = {}

    def resolve(name):
        chain = []
        while name in definitions and name not in resolved:
            fanin, rows = definitions[name]
            if len(fanin) == 0:
                resolved[name] = ("const", 1 if rows and rows[0][-1] == "1" else 0)
                break
            if len(fanin) == 1:
                if len(rows) != 1 or rows[0][0] not in ("0", "1") or rows[0][1] not in ("0", "1"):
                    fail(f"unexpected buffer row in ABC's output for {name}")
                chain.append((name, rows[0][0] != rows[0][1]))
                name = fanin[0]
                continue
            if len(rows) != 1:
                fail(f"unexpected cover of {len(rows)} rows in ABC's output for {name}")
            resolved[name] = (name, 0 if rows[0][1] == "1" else 1)
            break
        else:
            if name not in resolved:
                resolved[name] = (name, 0)
        node, polarity = resolved[name]
        for item, invert in reversed(chain):
            if node == "const":
                polarity = polarity ^ invert
                resolved[item] = ("const", polarity)
            else:
                polarity = polarity ^ invert
                resolved[item] = (node, polarity)
            node, polarity = resolved[item]
        return resolved[chain[0][0]] if chain else resolved[name]

    classes = {}
    for (label, net), name in output_names.items():
        node, polarity = resolve(name)
        if node == "const":
            classes[(label, net)] = ("const0", polarity)
        else:
            classes[(label, net)] = (node, polarity)
    return classes



def prove_equal(first, first_net, second, second_net, liberty, workdir, limit, leaf_names=None):
    """Prove two nets equal with a SAT miter over their cones alone."""
    lines = [".names const0", ".names const1\n1"]
    inputs = {}
    names = {}

    def signal(label, netlist, net):
        if net in CONSTANT_NET.values():
            return net[1:]
        driver = netlist.driver.get(net)
        if driver is None:
            key = ("undriven", label, net)
        elif driver[0] == "port":
            key = ("port", net)
        elif netlist.is_leaf(driver[1]):
            key = ("leaf", (leaf_names or {}).get(driver[1]) or register_name(driver[1]), driver[2])
        else:
            key = None
        if key is not None:
            return inputs.setdefault(key, f"i{len(inputs)}")
        if (label, net) in names:
            return names[(label, net)]
        names[(label, net)] = f"n{len(names)}"
        return names[(label, net)]

    for label, netlist, start in (("a", first, first_net), ("b", second, second_net)):
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if net in CONSTANT_NET.values() or driver is None or driver[0] != "cell" or netlist.is_leaf(driver[1]):
                continue
            cell = netlist.cells[driver[1]]
            cell_inputs = sorted(p for p, d in cell["dirs"].items() if d != "OUTPUT")
            rows = ["1"] if cell["master"] == "$assign" else liberty.table(cell["master"], driver[2], cell_inputs)
            sources = [signal(label, netlist, cell["pins"][p]) for p in cell_inputs]
            lines.append(".names " + " ".join(sources + [signal(label, netlist, net)]))
            lines += [f"{row} 1" for row in rows]
            stack += [cell["pins"][p] for p in cell_inputs]
    left = signal("a", first, first_net)
    right = signal("b", second, second_net)
    lines.append(f".names {left} {right} miter\n10 1\n01 1")
    source = os.path.join(workdir, "eco_miter.blif")
    with open(source, "w") as file:
        file.write(".model eco_miter\n.inputs " + " ".join(inputs.values()) + "\n.outputs miter\n")
        file.write("\n".join(lines) + "\n.end\n")
    run = subprocess.run(["yosys-abc", "-q", f"read_blif {source}; strash; iprove -C {limit}; print_status"],
                         capture_output=True, text=True)
    answer = run.stdout + run.stderr
    return "UNSATISFIABLE" in answer, answer


def find_loop(netlist):
    """Nets of one combinational loop, or an empty list."""
    state = {}
    for start in netlist.driver:
        if start in state:
            continue
        path = [start]
        stack = [(start, None)]
        while stack:
            net, inputs = stack[-1]
            if inputs is None:
                state[net] = "open"
                driver = netlist.driver.get(net)
                inputs = []
                if driver and driver[0] == "cell" and not netlist.is_leaf(driver[1]):
                    cell = netlist.cells[driver[1]]
                    inputs = [n for p, n in cell["pins"].items() if cell["dirs"][p] != "OUTPUT"]
                stack[-1] = (net, iter(inputs))
                continue
            following = next(inputs, None)
            if following is None:
                state[net] = "done"
                stack.pop()
                path.pop()
            elif state.get(following) == "open":
                return path[path.index(following):]
            elif following not in state:
                stack.append((following, None))
                path.append(following)
    return []

def apply_plan(database, path, raw=False):
    """Database netlist with the edits of a plan applied in their written order.

    With raw set, the masters, pin connections and port nets as the database names them instead."""
    masters = {name: item["master"] for name, item in database.insts.items()}
    conns = {name: dict(database.conns.get(name, {})) for name in masters}
    port_net = dict(database.port_net)
    nets = set(database.net_type)
    users = collections.Counter(net for pins in conns.values() for net in pins.values())
    users.update(port_net.values())
    counts = collections.Counter()

    def known_pin(inst, pin, number):
        if inst not in masters:
            fail(f"plan line {number}: instance {inst} is not in the database")
        if pin not in database.pins[masters[inst]]:
            fail(f"plan line {number}: {inst} has no pin {pin}")

    def known_net(net, number):
        if net not in nets:
            fail(f"plan line {number}: net {net} is not in the database")

    # Replay the edits as flow/eco_patch.tcl makes them
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "net" and len(fields) == 1:
                if fields[0] in nets:
                    fail(f"plan line {number}: net {fields[0]} is already in the database")
                nets.add(fields[0])
            elif kind == "inst" and len(fields) == 4:
                name, master = fields[:2]
                if name in masters:
                    fail(f"plan line {number}: instance {name} is already in the database")
                if master not in database.pins:
                    fail(f"plan line {number}: master {master} is not in the database's libraries")
                masters[name] = master
                conns[name] = {}
            elif kind == "disconnect" and len(fields) == 2:
                known_pin(*fields, number)
                old = conns[fields[0]].pop(fields[1], None)
                if old is not None:
                    users[old] -= 1
            elif kind in ("connect", "move") and len(fields) == 3:
                inst, pin, net = fields
                known_pin(inst, pin, number)
                known_net(net, number)
                old = conns[inst].get(pin)
                if old is not None:
                    users[old] -= 1
                conns[inst][pin] = net
                users[net] += 1
            elif kind == "port" and len(fields) == 2:
                port, net = fields
                if port not in database.ports:
                    fail(f"plan line {number}: port {port} is not in the database")
                known_net(net, number)
                if port in port_net:
                    users[port_net[port]] -= 1
                port_net[port] = net
                users[net] += 1
            elif kind == "remove" and len(fields) == 1:
                if fields[0] not in masters:
                    fail(f"plan line {number}: instance {fields[0]} to remove is not in the database")
                for net in conns.pop(fields[0]).values():
                    users[net] -= 1
                del masters[fields[0]]
            elif kind == "drop" and len(fields) == 1:
                if users[fields[0]] > 0:
                    kind = "keep"
                else:
                    nets.discard(fields[0])
            elif kind != "dirty" or len(fields) != 1:
                fail(f"plan line {number}: cannot read '{line.strip()}'")
            counts[kind] += 1

    if raw:
        return masters, conns, port_net

    # Build the netlist, naming each input port's net after the port as the synthesis netlists do
    applied = Netlist(None, database, "applied")
    rename = {}
    outputs = {}
    for port, net in sorted(port_net.items()):
        if database.net_type.get(net) in ("POWER", "GROUND"):
            continue
        if database.ports[port] == "INPUT":
            if net in rename:
                fail(f"input ports {rename[net]} and {port} share net {net}")
            rename[net] = port
            applied.add_port(port, "input")
        elif database.ports[port] != "OUTPUT":
            fail(f"port {port} is {database.ports[port]}, which the check cannot model")
    for port in list(rename.values()):
        if port in nets and port not in rename:
            rename[port] = f"{port}$net"
    for port, net in port_net.items():
        if database.ports[port] == "OUTPUT":
            outputs[port] = rename.get(net, net)
    for inst, master in masters.items():
        pins = {pin: rename.get(net, net) for pin, net in conns[inst].items()
                if database.pins[master][pin][1] not in ("POWER", "GROUND")}
        applied.add_cell(inst, master, pins, {pin: database.pins[master][pin][0] for pin in pins})
    return applied, outputs, counts


def check_applied(database, eco, liberty, plan, workdir):
    """Prove the database with the plan applied equal to the ECO netlist at its endpoints."""
    applied, outputs, counts = apply_plan(database, plan)
    say("applied: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) +
        f" read from {plan}, giving {len(applied.cells)} instances")

    # Refuse floating inputs and loops, which the sweep cannot model
    floating = [f"{name}/{pin}" for name, cell in applied.cells.items() if not applied.is_leaf(name)
                for pin, (direction, kind) in database.pins[cell["master"]].items()
                if direction == "INPUT" and kind not in ("POWER", "GROUND") and pin not in cell["pins"]]
    if floating:
        fail(f"the database with the plan applied has {len(floating)} unconnected gate inputs, "
             f"for example {', '.join(floating[:5])}")
    loop = find_loop(applied)
    if loop:
        fail(f"the database with the plan applied has a combinational loop through {loop[:8]}")

    # Name each clock gate copy after the gate that it copies
    eco_leaves = {register_name(name) for name in eco.cells if eco.is_leaf(name)}
    leaf_names = {}
    copies = collections.defaultdict(list)
    for name in applied.cells:
        if applied.is_leaf(name):
            match = re.fullmatch(r"(.+)_clone\d+", name)
            leaf_names[name] = match.group(1) if match and match.group(1) in eco_leaves else register_name(name)
            copies[leaf_names[name]].append(name)

    # Pair each endpoint of the ECO netlist with its pins in the database
    # A scan flop's next state is its D pin while scan enable is low, so SI and SE are not compared.
    # The scan outputs end the chains in the database and are tied low in the ECO netlist.
    pairs = []
    missing = []
    scan_outputs = []
    for (leaf, pin), net in sorted(eco.endpoints().items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if leaf is None:
            if pin.startswith("scan_out"):
                scan_outputs.append(pin)
            elif pin in outputs:
                pairs.append((f"port {pin}", outputs[pin], net))
            else:
                missing.append(f"port {pin}")
            continue
        if not copies.get(leaf):
            missing.append(f"{leaf}/{pin}")
        for copy in copies.get(leaf, []):
            if pin in applied.cells[copy]["pins"]:
                pairs.append((f"{copy}/{pin}", applied.cells[copy]["pins"][pin], net))
            else:
                missing.append(f"{copy}/{pin}")
    if missing:
        fail(f"{len(missing)} endpoints of the ECO netlist have no connected pin in the database with the plan "
             f"applied, for example {', '.join(missing[:5])}")
    say(f"applied: comparing {len(pairs)} database pins with {len(eco.endpoints()) - len(scan_outputs)} ECO "
        f"endpoints, {len(scan_outputs)} scan outputs left out")

    # Sweep both netlists, then prove the unmerged endpoints one by one
    classes = functional_classes([("applied", applied), ("eco", eco)], liberty, {}, workdir, "applied", leaf_names)

    def value(label, net):
        if net in CONSTANT_NET.values():
            return ("const0", 0 if net == "$const0" else 1)
        return classes[(label, net)]

    undecided = [pair for pair in pairs if value("applied", pair[1]) != value("eco", pair[2])]
    differing = []
    if len(undecided) > 40:
        # Take the sweep's verdict beyond 40 endpoints, because each proof can take minutes
        differing = [endpoint for endpoint, _, _ in undecided]
        for endpoint in differing[:30]:
            say(f"applied: {endpoint} is left apart from the ECO netlist by the sweep")
    else:
        for endpoint, ours, theirs in undecided:
            proved, answer = prove_equal(applied, ours, eco, theirs, liberty, workdir, 10000000, leaf_names)
            if proved:
                say(f"applied: {endpoint} proved equal on its own")
                continue
            differing.append(endpoint)
            verdict = "differs from" if "SATISFIABLE" in answer else "is not proved equal to"
            say(f"applied: {endpoint} {verdict} the ECO netlist")
    if differing:
        with open(plan + ".differing", "w") as file:
            file.write("".join(f"{endpoint}\n" for endpoint in differing))
        os.replace(plan, plan + ".rejected")
        fail(f"the database with the plan applied differs from the ECO netlist at {len(differing)} endpoints "
             f"({', '.join(differing[:5])}{', ...' if len(differing) > 5 else ''}), "
             f"so the plan was moved to {plan}.rejected")
    say(f"applied: the database with the plan applied equals the ECO netlist at all {len(pairs)} pins")
    return len(pairs), len(scan_outputs)


def quiet_ports(path):
    """Ports that the functional mode clocks or holds constant, read from its SDC."""
    ports = set()
    with open(path) as file:
        for line in file:
            if re.match(r"\s*(create_clock|set_case_analysis)\b", line):
                for group in re.findall(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line):
                    ports.update(group.split())
    if not ports:
        fail(f"{path} names no clock port and no port under case analysis")
    return ports


def facing_flops(database, quiet):
    """Registers with a path through gates alone from an input port or to an output port."""
    def spread(nets, forward):
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            if forward:
                pins = database.loads(net)
            else:
                driver = database.driver(net)
                pins = [driver] if driver else []
            for inst, _ in pins:
                if inst is None:
                    continue
                master = database.insts[inst]["master"]
                if LEAF_MASTER.match(master) or database.master_type[master] == "BLOCK":
                    continue
                for pin, other in database.conns[inst].items():
                    if database.direction(inst, pin) == ("OUTPUT" if forward else "INPUT") \
                            and other not in seen and database.net_type.get(other) == "SIGNAL":
                        seen.add(other)
                        stack.append(other)
        return seen

    inputs = [net for port, net in database.port_net.items()
              if database.ports[port] == "INPUT" and port not in quiet]
    outputs = [net for port, net in database.port_net.items()
               if database.ports[port] == "OUTPUT" and port not in quiet]
    from_inputs = spread(inputs, True)
    to_outputs = spread(outputs, False)
    facing = set()
    for name, item in database.insts.items():
        if not LEAF_MASTER.match(item["master"]) or item["master"].startswith("ICG"):
            continue
        for pin, net in database.conns[name].items():
            direction, signal = database.pins[item["master"]][pin]
            if signal != "SIGNAL":
                continue
            if (direction == "INPUT" and net in from_inputs) or (direction == "OUTPUT" and net in to_outputs):
                facing.add(name)
                break
    return facing

