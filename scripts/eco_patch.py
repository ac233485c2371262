#!/usr/bin/env python3
# Functional ECO patch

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
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = re.match(r'\s*"?([^")\s]+)"?\s*\)', chunk).group(1)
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


def main():
    parser = argparse.ArgumentParser(description="Write the edits that bring the ECO netlist into the routed database.")
    parser.add_argument("--base", required=True, help="base synthesized netlist, the logic of the database")
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist, for names and the final check")
    parser.add_argument("--keep-base", required=True, help="base netlist synthesized with its signals kept")
    parser.add_argument("--keep-eco", required=True, help="ECO netlist synthesized with its signals kept")
    parser.add_argument("--dump", required=True, help="connectivity dump of the routed base database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the cells")
    parser.add_argument("--plan", required=True, help="edits for flow/eco_patch.tcl")
    parser.add_argument("--report", required=True, help="patch report")
    parser.add_argument("--workdir", default=".", help="folder for the matching networks")
    parser.add_argument("--anchor", default="close_valid",
                        help="register of a module beside which its new registers are clocked and stitched")
    parser.add_argument("--leaf-radius", type=float, default=5.0, help="clock leaf search radius in um")
    parser.add_argument("--leaf-reach", type=float, default=40.0, help="widest clock leaf search in um")
    parser.add_argument("--leaf-limit", type=int, default=9, help="flops that a clock leaf may clock")
    parser.add_argument("--leaf-added", type=int, default=3, help="new flops that one clock leaf may take")
    parser.add_argument("--sdc", default="constraints/trp_func.sdc",
                        help="functional constraints, for the clock ports and the ports held by case analysis")
    parser.add_argument("--scan-enable-cell", default="BUFx4f_ASAP7_75t_L",
                        help="buffer that drives the scan enable of each group of new registers")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    database = Database(args.dump)
    base = Netlist(args.base, database, "base")
    eco = Netlist(args.eco, database, "eco")
    keep_base = Netlist(args.keep_base, database, "kept base")
    keep_eco = Netlist(args.keep_eco, database, "kept ECO")
    liberty = Liberty(args.liberty)

    # Compare the leaves
    def leaves(netlist):
        return {register_name(name): name for name in netlist.cells if netlist.is_leaf(name)}

    base_leaves = leaves(base)
    eco_leaves = leaves(eco)
    source_leaves = leaves(keep_eco)
    new_leaves = sorted(set(eco_leaves) - set(base_leaves))
    lost_leaves = sorted(set(base_leaves) - set(eco_leaves))
    if set(source_leaves) != set(eco_leaves) or set(leaves(keep_base)) != set(base_leaves):
        fail("the netlists with kept signals have other registers than the flow's netlists")
    for name in new_leaves:
        master = eco.cells[eco_leaves[name]]["master"]
        if not any(pattern.match(master) for pattern in SCAN_MASTER):
            fail(f"new leaf {name} is a {master}, which the patch cannot add")
    for name in sorted(set(base_leaves) & set(eco_leaves)):
        if family(base.cells[base_leaves[name]]["master"]) != family(eco.cells[eco_leaves[name]]["master"]):
            fail(f"leaf {name} changes from {base.cells[base_leaves[name]]['master']} to "
                 f"{eco.cells[eco_leaves[name]]['master']}")

    # Find the database net of a base net, on the driver side of any repair buffer
    def database_net(base_net, depth=0):
        driver = base.driver.get(base_net)
        if driver is None:
            return None
        if driver[0] == "port":
            return database.port_net.get(base_net)
        _, cell, pin = driver
        master = base.cells[cell]["master"]
        if base.is_leaf(cell):
            inst = database.registers.get(register_name(cell), cell)
            return database.conns.get(inst, {}).get(pin)
        if cell in database.insts and family(database.insts[cell]["master"]) == family(master):
            return database.conns[cell].get(pin)
        if base_net in database.net_type:
            found = database.driver(base_net)
            if found and found[0] is not None and not BUFFER_MASTER.match(database.insts[found[0]]["master"]):
                return base_net
        if (master == "$assign" or BUFFER_MASTER.match(master)) and depth < 20:
            return database_net(base.cells[cell]["pins"]["A"], depth + 1)
        return None

    def driven_in_database(base_net):
        """Database net of a base net whose own driver is in the database, else None."""
        driver = base.driver.get(base_net)
        if driver is None or driver[0] != "cell" or base.is_leaf(driver[1]):
            return None
        cell = driver[1]
        master = base.cells[cell]["master"]
        if cell in database.insts and family(database.insts[cell]["master"]) == family(master):
            return database.conns[cell].get(driver[2])
        return None

    # Find the changed signals
    # The netlists with kept signals name every signal of the changed modules. A signal whose
    # function changes becomes a cut wherever the base netlist has a net of its old function.
    classes = functional_classes([("base", base), ("kept base", keep_base), ("kept eco", keep_eco)],
                                 liberty, {}, args.workdir, "signals")
    base_by_node = collections.defaultdict(list)
    for (label, net), (node, polarity) in classes.items():
        if label == "base":
            base_by_node[node].append((net, polarity))
    candidates = {}
    for net, driver in sorted(keep_eco.driver.items()):
        if net not in keep_eco.kept or net not in keep_base.kept:
            continue
        if net in keep_eco.ports or driver[0] != "cell" or keep_eco.is_leaf(driver[1]):
            continue
        old = keep_base.driver.get(net)
        if old is None or old[0] != "cell" or keep_base.is_leaf(old[1]):
            continue
        if classes[("kept base", net)] == classes[("kept eco", net)]:
            continue
        node, polarity = classes[("kept base", net)]
        if node == "const0":
            continue
        places = sorted((other, other_polarity != polarity) for other, other_polarity in base_by_node.get(node, [])
                        if driven_in_database(other))
        if places:
            candidates[net] = places
    say(f"{len(candidates)} changed signals have a net of their old function in the base netlist")

    # Choose the cuts from the inputs forwards
    # A changed signal becomes a cut only when no other candidate lies ahead of it. Signals behind
    # the cuts that the base logic then already computes right stay as they are, so a changed
    # select patches the select alone and not every mux behind it.
    owner = {}
    for net in sorted(candidates):
        candidates[net] = [(place, invert) for place, invert in candidates[net] if place not in owner]
        for place, _ in candidates[net]:
            owner[place] = net
    candidates = {net: places for net, places in candidates.items() if places}
    cone_cache = {}

    def places_behind(net):
        """Candidate signals whose base nets feed a base net."""
        if net in cone_cache:
            return cone_cache[net]
        found = set()
        stack = []
        driver = base.driver.get(net)
        if driver and driver[0] == "cell" and not base.is_leaf(driver[1]):
            cell = base.cells[driver[1]]
            stack = [n for p, n in cell["pins"].items() if cell["dirs"][p] != "OUTPUT"]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in owner:
                found.add(owner[current])
                continue
            driver = base.driver.get(current)
            if driver is None or driver[0] != "cell" or base.is_leaf(driver[1]):
                continue
            cell = base.cells[driver[1]]
            stack += [n for p, n in cell["pins"].items() if cell["dirs"][p] != "OUTPUT"]
        cone_cache[net] = found
        return found

    cut_nets = {}
    remaining = set(candidates)
    classes = None
    for round_number in range(1, 9):
        frontier = sorted(net for net in remaining
                          if not any((places_behind(place) - {net}) & remaining for place, _ in candidates[net]))
        if not frontier:
            break
        for net in frontier:
            cut_nets[net] = candidates[net]
            remaining.discard(net)
        cuts = {"base": {place: ("source", net, invert) for net, places in cut_nets.items()
                         for place, invert in places}}
        classes = functional_classes([("base", base), ("source", keep_eco), ("eco", eco)], liberty, cuts,
                                     args.workdir, "cuts")
        settled = set()
        for net in remaining:
            node, polarity = classes[("source", net)]
            if any(classes[("base", place)] == (node, polarity ^ invert) for place, invert in candidates[net]):
                settled.add(net)
        remaining -= settled
        say(f"cut round {round_number}: {len(frontier)} signals become cuts, {len(settled)} follow from them, "
            f"{len(remaining)} left")
        if not remaining:
            break
    if classes is None:
        cuts = {"base": {}}
        classes = functional_classes([("base", base), ("source", keep_eco), ("eco", eco)], liberty, cuts,
                                     args.workdir, "cuts")
    by_node = collections.defaultdict(list)
    for (label, net), (node, polarity) in classes.items():
        if label == "base":
            by_node[node].append((net, polarity))

    def net_class(label, net):
        if net in CONSTANT_NET.values():
            return ("const0", 0 if net == "$const0" else 1)
        return classes[(label, net)]

    # Compare endpoints and cuts
    base_endpoints = base.endpoints()
    source_endpoints = keep_eco.endpoints()
    changed = {}
    for endpoint, net in sorted(source_endpoints.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if endpoint[0] in new_leaves:
            continue
        if endpoint not in base_endpoints:
            fail(f"endpoint {endpoint} is not in the base netlist")
        base_net = base_endpoints[endpoint]
        expected = net_class("source", net)
        if base_net in cuts["base"]:
            _, signal_net, invert = cuts["base"][base_net]
            node, polarity = net_class("source", signal_net)
            if expected != (node, polarity ^ invert):
                changed[endpoint] = net
        elif expected != net_class("base", base_net):
            changed[endpoint] = net
    for endpoint in base_endpoints:
        if endpoint[0] not in lost_leaves and endpoint not in source_endpoints:
            fail(f"endpoint {endpoint} of the base netlist is gone from the ECO netlist")
    for endpoint in changed:
        if endpoint[0] is not None and endpoint[1] in ("CLK", "clk"):
            fail(f"the clock of {endpoint[0]} changes, which the patch cannot do without changing the tree")
    redriven = []
    for net, places in sorted(cut_nets.items()):
        node, polarity = net_class("source", net)
        if any(net_class("base", place) != (node, polarity ^ invert) for place, invert in places):
            redriven.append(net)
    say(f"{len(changed)} changed endpoints, {len(redriven)} cut signals to drive anew, {len(new_leaves)} new registers, "
        f"{len(lost_leaves)} registers gone")

    # Build the new logic from the kept ECO netlist, reusing every base net of the same function
    # A patch net is ("base", net) for a net of the base netlist or ("new", name) for a new one.
    new_insts = {}
    new_pins = []
    net_map = {}
    reused = set()
    counts = collections.Counter()
    new_net_names = set()
    tainted = set()
    wrong_set = set()
    restricted = False

    def add_inst(name, master):
        if name in database.insts or name in new_insts:
            fail(f"instance {name} is already in the database")
        new_insts[name] = master

    def add_net(name):
        if name in database.net_type or name in new_net_names:
            fail(f"net {name} is already in the database")
        new_net_names.add(name)
        return ("new", name)

    leaf_nets = {}
    building = set()
    eco_by_class = {}
    for net in sorted(eco.driver):
        if ("eco", net) in classes:
            eco_by_class.setdefault(classes[("eco", net)], net)
    cut_by_class = {}
    for net in sorted(cut_nets):
        cut_by_class.setdefault(net_class("source", net), net)

    def base_match(net, invert, label="source"):
        node, polarity = net_class(label, net)
        candidates = sorted((other for other, other_polarity in by_node.get(node, [])
                             if other_polarity == polarity ^ invert),
                            key=lambda other: (other != net, other))
        for candidate in candidates:
            if candidate in wrong_set or (restricted and candidate in tainted):
                continue
            if database_net(candidate):
                reused.add(candidate)
                return ("base", candidate)
        return None

    def build(net, output=None, label="source"):
        """Patch net that carries the value of an ECO net, driven onto `output` if given.

        A net of the kept ECO netlist is built from the flow's ECO netlist where that has a net of
        the same function, because its logic is mapped for delay across the kept signals.
        """
        netlist = keep_eco if label == "source" else eco
        if output is None and (label, net) in net_map:
            return net_map[(label, net)]
        if label == "eco" and output is None and not restricted and net_class("eco", net) in cut_by_class:
            result = build(cut_by_class[net_class("eco", net)])
            net_map[(label, net)] = result
            return result
        if label == "source" and net not in cut_nets and net_class("source", net) in eco_by_class \
                and net_class("source", net)[0] != "const0":
            result = build(eco_by_class[net_class("source", net)], output, "eco")
            if output is None:
                net_map[(label, net)] = result
            return result
        if label == "source" and output is None and net in cut_nets:
            # A cut is read on a base net that carries its new value: one that is driven anew,
            # or one that nothing driven anew lies behind while new drivers are built.
            wrong = {place for place, _ in wrong_places(net)}
            usable = [(place, invert) for place, invert in cut_nets[net]
                      if place in wrong or not restricted or place not in tainted]
            positive = [place for place, invert in usable if not invert]
            if positive:
                net_map[(label, net)] = ("base", positive[0])
                return net_map[(label, net)]
            if usable:
                name = f"eco_inv{counts['inverter']}"
                counts["inverter"] += 1
                add_inst(name, "INVx1_ASAP7_75t_L")
                net_map[(label, net)] = add_net("eco_cut_" + net)
                new_pins.extend([(name, "A", ("base", usable[0][0])), (name, "Y", net_map[(label, net)])])
                return net_map[(label, net)]
        node, polarity = net_class(label, net)
        result = None
        if node == "const0":
            value = str(polarity)
            master, pin = TIE_MASTERS[value]
            name = f"eco_tie{counts['tie']}"
            counts["tie"] += 1
            add_inst(name, master)
            result = output or add_net(f"eco_const{counts['tie']}")
            new_pins.append((name, pin, result))
        else:
            same = base_match(net, 0, label)
            if same and output is None:
                result = same
            elif same:
                name = f"eco_buf{counts['buffer']}"
                counts["buffer"] += 1
                add_inst(name, "BUFx2_ASAP7_75t_L")
                new_pins.extend([(name, "A", same), (name, "Y", output)])
                result = output
            else:
                opposite = base_match(net, 1, label)
                if opposite:
                    name = f"eco_inv{counts['inverter']}"
                    counts["inverter"] += 1
                    add_inst(name, "INVx1_ASAP7_75t_L")
                    result = output or add_net(("eco_" if label == "eco" else "eco_k_") + net)
                    new_pins.extend([(name, "A", opposite), (name, "Y", result)])
        if result is None:
            driver = netlist.driver.get(net)
            if driver is None:
                fail(f"ECO net {net} has no driver")
            if driver[0] == "port":
                fail(f"ECO input port {net} is not in the base netlist")
            cell = netlist.cells[driver[1]]
            if netlist.is_leaf(driver[1]):
                leaf = register_name(driver[1])
                if leaf not in new_leaves:
                    fail(f"ECO net {net} from {driver[1]} matches nothing in the base netlist")
                key = (eco_leaves[leaf], driver[2])
                if key in leaf_nets and output is None:
                    net_map[(label, net)] = leaf_nets[key]
                    return leaf_nets[key]
                if key in leaf_nets:
                    fail(f"new register output {key} would drive two nets")
                result = output or add_net(("eco_" if label == "eco" else "eco_k_") + net)
                leaf_nets[key] = result
                net_map[(label, net)] = result
                new_pins.append((eco_leaves[leaf], driver[2], result))
                return result
            if cell["master"] == "$assign":
                result = build(cell["pins"]["A"], output, label)
            else:
                name = ("eco_" if label == "eco" else "eco_k") + driver[1].strip("_")
                add_inst(name, cell["master"])
                result = output or add_net(("eco_" if label == "eco" else "eco_k_") + net)
                net_map[(label, net)] = result
                new_pins.append((name, driver[2], result))
                for pin, input_net in sorted(cell["pins"].items()):
                    if cell["dirs"][pin] == "OUTPUT":
                        if pin != driver[2] and input_net:
                            fail(f"new cell {driver[1]} uses a second output")
                        continue
                    new_pins.append((name, pin, build(input_net, None, label)))
        if output is None:
            net_map[(label, net)] = result
        return result

    # Drive each changed cut from the new logic in place of its base drivers
    # Base nets behind a cut that is driven anew are not reused for the new drivers, because
    # their function changes with it and a loop could close.
    def wrong_places(net):
        node, polarity = net_class("source", net)
        return [(place, invert) for place, invert in cut_nets[net]
                if net_class("base", place) != (node, polarity ^ invert)]

    tainted = set()
    wrong_set = {place for net in redriven for place, _ in wrong_places(net)}
    stack = sorted(wrong_set)
    while stack:
        current = stack.pop()
        if current in tainted:
            continue
        tainted.add(current)
        for kind, *item in base.loads.get(current, []):
            if kind == "cell" and not base.is_leaf(item[0]):
                cell = base.cells[item[0]]
                stack += [n for p, n in cell["pins"].items() if cell["dirs"][p] == "OUTPUT"]
    restricted = True
    redriven_places = []
    for net in redriven:
        building.clear()
        building.add(net)
        places = wrong_places(net)
        correct = [place for place, invert in cut_nets[net]
                   if not invert and (place, invert) not in places and place not in tainted]
        positive = [place for place, invert in places if not invert]
        if correct:
            primary = ("base", correct[0])
        elif positive:
            primary = ("base", positive[0])
            build(net, primary)
        else:
            primary = build(net, add_net("eco_" + net + "_new"))
        for place, invert in places:
            redriven_places.append(place)
            if ("base", place) == primary:
                continue
            kind = "inverter" if invert else "buffer"
            name = f"eco_{'inv' if invert else 'buf'}{counts[kind]}"
            counts[kind] += 1
            add_inst(name, "INVx1_ASAP7_75t_L" if invert else "BUFx2_ASAP7_75t_L")
            new_pins.extend([(name, "A", primary), (name, "Y", ("base", place))])
    building.clear()
    restricted = False

    # Add the new registers as scan flops
    clock_of = {}
    register_masters = {}
    for name in new_leaves:
        cell = keep_eco.cells[source_leaves[name]]
        for pattern, replacement in SCAN_MASTER.items():
            if pattern.match(cell["master"]):
                register_masters[name] = pattern.sub(replacement, cell["master"])
        add_inst(eco_leaves[name], register_masters[name])
    for name in new_leaves:
        cell = keep_eco.cells[source_leaves[name]]
        for pin, net in sorted(cell["pins"].items()):
            if pin == "CLK":
                clock_of[name] = net
            elif cell["dirs"][pin] == "INPUT":
                new_pins.append((eco_leaves[name], pin, build(net)))
            elif pin == "QN":
                build(net)

    # Give each changed endpoint its new net
    endpoint_nets = {endpoint: build(net) for endpoint, net in changed.items()}
    say(f"patch: {len(new_insts) - len(new_leaves)} gates, {len(new_leaves)} registers, {len(reused)} base nets reused")

    # Check the patch on the netlists
    # The base netlist with the patch applied must equal the ECO netlist at every endpoint.
    patched = Netlist(None, database, "patched")
    for bit, kind in base.ports.items():
        patched.add_port(bit, kind)
    redriven_nets = set(redriven_places)
    moved_endpoints = {leaf: {} for leaf, _ in changed if leaf}
    for (leaf, pin), target in endpoint_nets.items():
        if leaf:
            moved_endpoints[leaf][pin] = target

    def patched_name(item):
        return item[1]

    for name, cell in base.cells.items():
        pins = dict(cell["pins"])
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "OUTPUT" and net in redriven_nets:
                pins[pin] = f"$dead.{name}.{pin}"
        leaf = register_name(name) if base.is_leaf(name) else None
        for pin, target in moved_endpoints.get(leaf, {}).items():
            pins[pin] = patched_name(target)
        patched.add_cell(name, cell["master"], pins, dict(cell["dirs"]))
    grouped = collections.defaultdict(dict)
    for inst, pin, target in new_pins:
        grouped[inst][pin] = patched_name(target)
    for name in new_leaves:
        driver = keep_eco.driver.get(clock_of[name])
        if driver and driver[0] == "port":
            grouped[eco_leaves[name]]["CLK"] = driver[1]
        elif driver:
            gate = base_leaves[register_name(driver[1])]
            grouped[eco_leaves[name]]["CLK"] = base.cells[gate]["pins"][driver[2]]
    for inst, pins in grouped.items():
        master = new_insts[inst]
        if inst in eco_leaves.values():
            master = eco.cells[inst]["master"]
        for pin in database.pins[master]:
            if database.pins[master][pin][1] not in ("POWER", "GROUND") and pin not in pins \
                    and database.pins[master][pin][0] == "OUTPUT":
                pins[pin] = f"$open.{inst}.{pin}"
        directions = {pin: database.pins[master][pin][0] for pin in pins}
        patched.add_cell(inst, master, pins, directions)
    for (leaf, pin), target in endpoint_nets.items():
        if leaf is None:
            old = patched.driver.pop(pin)
            if old[0] == "cell":
                patched.cells[old[1]]["pins"][old[2]] = f"$dead.port.{pin}"
                patched.driver[f"$dead.port.{pin}"] = old
            patched.add_cell(f"$assign.{pin}", "$assign", {"A": patched_name(target), "Y": pin},
                             {"A": "INPUT", "Y": "OUTPUT"})
    loop = find_loop(patched)
    if loop:
        fail(f"the patched base netlist has a combinational loop through {loop[:8]}")
    check = functional_classes([("patched", patched), ("eco", eco)], liberty, {}, args.workdir, "check")
    patched_endpoints = patched.endpoints()
    misses = []
    for endpoint, net in eco.endpoints().items():
        other = patched_endpoints.get(endpoint)
        eco_value = ("const0", 0 if net == "$const0" else 1) if net in CONSTANT_NET.values() else check[("eco", net)]
        if other is None:
            misses.append(endpoint)
        elif (("const0", 0 if other == "$const0" else 1) if other in CONSTANT_NET.values()
              else check[("patched", other)]) != eco_value:
            misses.append(endpoint)
    # Prove the endpoints that the sweep left undecided one by one
    eco_points = eco.endpoints()
    undecided = []
    for endpoint in misses:
        if endpoint in patched_endpoints:
            proved, answer = prove_equal(patched, patched_endpoints[endpoint], eco, eco_points[endpoint],
                                         liberty, args.workdir, 10000000)
            if proved:
                say(f"check: {endpoint[0] or 'port'}/{endpoint[1]} proved equal on its own")
                continue
        undecided.append(endpoint)
    misses = undecided
    if misses:
        fail(f"the patched base netlist differs from the ECO netlist at {len(misses)} endpoints, "
             f"for example {misses[:5]}")
    say(f"check: the patched base netlist equals the ECO netlist at all {len(patched_endpoints)} endpoints")

    # Translate patch nets to database nets
    def database_of(item):
        if item[0] == "new":
            return item[1]
        found = driven_in_database(item[1]) if item[1] in redriven_nets else database_net(item[1])
        if not found:
            fail(f"base net {item[1]} has no net in the database")
        return found

    plan_nets = sorted(new_net_names)
    plan_connects = [(inst, pin, database_of(target)) for inst, pin, target in new_pins]
    disconnects = []
    for place in sorted(redriven_nets):
        driver = database.driver(driven_in_database(place))
        if driver is None or driver[0] is None:
            fail(f"cut net {place} has no driving cell in the database")
        disconnects.append(driver)
    base_cells = set(base.cells)

    # Move the changed endpoints, above any repair buffers that serve them alone
    moves = []
    ports = []

    def attach_point(inst, pin):
        while True:
            net = database.conns[inst].get(pin) if inst else database.port_net.get(pin)
            if net is None:
                return inst, pin
            driver = database.driver(net)
            if driver is None or driver[0] is None:
                return inst, pin
            driver_inst = driver[0]
            if driver_inst in base_cells or not BUFFER_MASTER.match(database.insts[driver_inst]["master"]):
                return inst, pin
            if len(database.loads(net)) != 1 or database.net_type.get(net) == "CLOCK":
                return inst, pin
            inst, pin = driver_inst, "A"

    for (leaf, pin), target in sorted(endpoint_nets.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        target = database_of(target)
        if leaf is None:
            inst, attach_pin = attach_point(None, pin)
            if inst is None:
                ports.append((attach_pin, target))
            else:
                moves.append((inst, attach_pin, target))
            continue
        base_name = base_leaves[leaf]
        if leaf in database.registers and not base.cells[base_name]["master"].startswith("ICG"):
            copies = [database.registers[leaf]]
        else:
            copies = sorted(name for name in database.insts
                            if name == base_name or re.fullmatch(re.escape(base_name) + r"_clone\d+", name))
        if not copies:
            fail(f"endpoint {leaf}/{pin} has no instance in the database")
        for copy in copies:
            moves.append((*attach_point(copy, pin), target))

    def estimate_places(removed_set, own_pulls):
        """Place of each new cell at the centre of what it connects to, or None."""
        places = {}
        fixed = collections.defaultdict(list)
        members_of = collections.defaultdict(list)
        for inst, pin, net in plan_connects:
            if pin not in ("CLK", "SE"):
                members_of[net].append(inst)
        for inst, pin, net in moves:
            fixed[net].append(database.center(inst))
        for port, net in ports:
            fixed[net] += [database.center(inst) for inst, _ in database.net_pins.get(database.port_net.get(port), [])
                           if inst not in removed_set][:1]
        pulls = collections.defaultdict(list)
        for inst, pin, net in plan_connects:
            if pin in ("CLK", "SE") or net not in database.net_type:
                continue
            if database.pins[new_insts[inst]][pin][0] == "INPUT":
                driver = database.driver(net)
                if driver and driver[0] is not None and driver[0] not in removed_set:
                    pulls[inst].append(database.center(driver[0]))
            else:
                points = [database.center(other) for other, _ in database.loads(net)
                          if other and other not in removed_set]
                if points:
                    pulls[inst].append((sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points)))
        for name, points in own_pulls.items():
            pulls[name] = pulls[name] + list(points)
        neighbours = collections.defaultdict(set)
        for net, members in members_of.items():
            for name in members:
                neighbours[name].update(other for other in members if other != name)
                if fixed.get(net):
                    neighbours[name].add(("fixed", net))
        for name in new_insts:
            places[name] = None
        for _ in range(60):
            for name in sorted(new_insts):
                points = list(pulls[name])
                for other in neighbours[name]:
                    if isinstance(other, tuple):
                        points += fixed[other[1]]
                    elif places.get(other) is not None:
                        points.append(places[other])
                if points:
                    places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return places

    # Choose the clock leaf of each new register beside its module's anchor register
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def clock_source(net):
        """Port at the root of a clock net, and whether a clock gate lies on the way."""
        gated = False
        for _ in range(40):
            driver = database.driver(net)
            if driver is None:
                return None, gated
            inst, pin = driver
            if inst is None:
                return pin, gated
            if database.insts[inst]["master"].startswith("ICG"):
                gated = True
                net = database.conns[inst].get("CLK")
            else:
                inputs = [p for p in database.conns[inst] if database.direction(inst, p) == "INPUT"]
                if len(inputs) != 1:
                    return None, gated
                net = database.conns[inst][inputs[0]]
            if net is None:
                return None, gated
        return None, gated

    def flop_sinks(net):
        return [inst for inst, pin in database.net_pins.get(net, [])
                if pin == "CLK" and database.insts[inst]["master"].startswith(("SDF", "DFF"))]

    radius = args.leaf_radius * args.dbu
    groups = collections.defaultdict(list)
    for name in new_leaves:
        groups[name.rsplit(".", 1)[0] if "." in name else ""].append(name)
    # Each new register takes the leaf with the fewest flops, counting those already added, so a
    # large group is spread over the leaves near its anchor. A leaf takes at most three new flops
    # and nine in all, because r24's leaf of eleven broke the clock pin slew limit at TT (60.2 ps).
    # Leaves that clock a flop facing a port are left out, so that no port budget moves.
    facing = facing_flops(database, quiet_ports(args.sdc))
    say(f"{len(facing)} registers face a port through gates alone, and their leaves take no new flop")
    # The new registers are placed with the logic that they connect to, which in pipe 1 lies 40 um
    # from close_valid, and r25's leaves chosen beside close_valid drove them over up to 69 um of
    # wire (61.0 ps of clock pin slew at TT). Each leaf is now chosen by its driver's distance from
    # the register's estimated place.
    estimated = estimate_places(set(), {})
    leaf_pulls = {}
    clock_driver_place = {}
    anchors = {}
    added = collections.Counter()
    ungated = {}
    clock_choice = {}
    for prefix, members in sorted(groups.items()):
        anchor = database.registers.get(f"{prefix}.{args.anchor}" if prefix else args.anchor)
        if anchor is None:
            fail(f"new registers {members} have no anchor register {prefix}.{args.anchor} in the database")
        anchors[prefix] = anchor
        anchor_place = database.center(anchor)
        for name in members:
            driver = keep_eco.driver.get(clock_of.get(name))
            if driver is None:
                fail(f"new register {name} has no clock")
            target = estimated.get(eco_leaves[name]) or anchor_place
            candidates = []
            if driver[0] == "port":
                port = driver[1]
                if port not in ungated:
                    ungated[port] = {}
                    for net in database.net_type:
                        sinks = flop_sinks(net)
                        if sinks and clock_source(net) == (port, False) and not facing.intersection(sinks):
                            ungated[port][net] = sinks
                # Widen the search by 5 um at a time while every leaf in reach is full. On the final
                # base layout the ungated registers hang on balance buffers of 2 to 10 flops each.
                reach = radius
                while not candidates and reach <= args.leaf_reach * args.dbu:
                    for net, sinks in ungated[port].items():
                        leaf_driver = database.driver(net)
                        if leaf_driver is None or leaf_driver[0] is None:
                            continue
                        clock_driver_place[net] = database.center(leaf_driver[0])
                        gap = distance(clock_driver_place[net], target)
                        if gap <= reach and len(sinks) + added[net] < args.leaf_limit \
                                and added[net] < args.leaf_added:
                            candidates.append((len(sinks) + added[net], gap, net))
                    reach += 5 * args.dbu
                if not candidates:
                    fail(f"no ungated {port} leaf with room within {reach / args.dbu - 5:.0f} um of {name}'s place")
            else:
                gate = driver[1]
                if not keep_eco.cells[gate]["master"].startswith("ICG") or register_name(gate) not in base_leaves:
                    fail(f"new register {name} is clocked from {gate}, which is no clock gate of the base")
                base_gate = base_leaves[register_name(gate)]
                for copy in database.insts:
                    if copy == base_gate or re.fullmatch(re.escape(base_gate) + r"_clone\d+", copy):
                        net = database.conns[copy].get("GCLK")
                        sinks = flop_sinks(net)
                        if sinks:
                            clock_driver_place[net] = database.center(copy)
                            candidates.append((distance(clock_driver_place[net], target), len(sinks) + added[net], net))
                if not candidates:
                    fail(f"clock gate {base_gate} has no copy in the database")
            clock_choice[name] = min(candidates)[2]
            added[clock_choice[name]] += 1
            plan_connects.append((eco_leaves[name], "CLK", clock_choice[name]))

    # Stitch each group into its anchor's scan chain, right after the anchor
    # Hold buffers on the link are followed, so that they stay ahead of the next flop.
    chains = []
    enable_buffers = {}
    for prefix, members in sorted(groups.items()):
        anchor = anchors[prefix]
        anchor_out = database.conns[anchor].get("QN")
        scan_enable = database.conns[anchor].get("SE")
        if anchor_out is None or scan_enable is None:
            fail(f"anchor {anchor} is not on a scan chain")
        next_links = []
        next_ports = [port for port in database.net_ports.get(anchor_out, []) if port.startswith("scan_out")]
        for inst, pin in database.loads(anchor_out):
            if inst is None:
                continue
            if pin == "SI":
                next_links.append((inst, pin))
                continue
            current = inst
            while current not in base_cells and BUFFER_MASTER.match(database.insts[current]["master"]):
                output = database.conns[current].get("Y")
                following = database.loads(output) if output else []
                if len(following) != 1:
                    break
                if following[0][1] == "SI" or (following[0][0] is None and following[0][1].startswith("scan_out")):
                    next_links.append((inst, pin))
                    break
                if following[0][0] is None:
                    break
                current = following[0][0]
        if len(next_links) + len(next_ports) != 1:
            fail(f"cannot find the one scan link after {anchor}")
        # Drive the group's scan enables from a buffer of their own
        # Hung on the anchor's scan enable net, pipe 0's new flops saw 0.324 ns of slew at SS (r24).
        enable_buffer = f"eco_scan_enable_{len(chains)}"
        add_inst(enable_buffer, args.scan_enable_cell)
        enable_net = f"eco_scan_enable_{len(chains)}_net"
        plan_nets.append(enable_net)
        plan_connects.append((enable_buffer, "A", scan_enable))
        plan_connects.append((enable_buffer, "Y", enable_net))
        enable_buffers[enable_buffer] = prefix
        previous = anchor_out
        for name in members:
            full_name = eco_leaves[name]
            plan_connects.append((full_name, "SE", enable_net))
            plan_connects.append((full_name, "SI", previous))
            output = [net for inst, pin, net in plan_connects if inst == full_name and pin == "QN"]
            if output:
                previous = output[0]
            else:
                previous = f"eco_scan_{len(plan_nets)}"
                plan_nets.append(previous)
                plan_connects.append((full_name, "QN", previous))
        for inst, pin in next_links:
            moves.append((inst, pin, previous))
        for port in next_ports:
            ports.append((port, previous))
        chains.append((anchor, [eco_leaves[name] for name in members], next_links or next_ports))

    # Sweep base cells that drive nothing once the endpoints have moved
    loads = {net: len(database.loads(net)) for net in database.net_type}
    touched = set()
    for inst, pin, net in moves:
        old = database.conns[inst].get(pin)
        if old is not None:
            loads[old] -= 1
            touched.add(old)
        loads[net] = loads.get(net, 0) + 1
    for port, net in ports:
        old = database.port_net.get(port)
        if old is not None:
            loads[old] -= 1
            touched.add(old)
        loads[net] = loads.get(net, 0) + 1
    for inst, pin, net in plan_connects:
        if net in loads and database.pins[new_insts[inst]][pin][0] == "INPUT":
            loads[net] += 1
    removed = []
    work = []
    for inst, pin in disconnects:
        outputs = [p for p in database.conns[inst] if database.direction(inst, p) == "OUTPUT"]
        if len(outputs) == 1 and inst not in removed:
            removed.append(inst)
            for input_pin, input_net in database.conns[inst].items():
                if database.direction(inst, input_pin) == "INPUT":
                    loads[input_net] -= 1
                    work.append(input_net)
    work += sorted(touched)
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or database.net_type.get(net) == "CLOCK" or net in database.net_ports:
            continue
        driver = database.driver(net)
        if driver is None or driver[0] is None or driver[0] in removed:
            continue
        inst = driver[0]
        master = database.insts[inst]["master"]
        if LEAF_MASTER.match(master) or database.master_type[master] == "BLOCK":
            continue
        outputs = [p for p in database.conns[inst] if database.direction(inst, p) == "OUTPUT"]
        if any(loads.get(database.conns[inst][p], 0) > 0 for p in outputs):
            continue
        removed.append(inst)
        for pin, input_net in database.conns[inst].items():
            if database.direction(inst, pin) == "INPUT":
                loads[input_net] -= 1
                work.append(input_net)
    removed.sort()
    removed_set = set(removed)
    redriven_database = {driven_in_database(place) for place in redriven_nets}
    moved_pins = {(inst, pin) for inst, pin, _ in moves}
    empty_nets = set()
    for inst in removed:
        for pin, net in database.conns[inst].items():
            if net in redriven_database:
                continue
            remaining = [item for item in database.net_pins[net]
                         if item[0] not in removed_set and item not in moved_pins]
            if not remaining and not database.net_ports.get(net):
                empty_nets.add(net)

    # Place each new cell at the centre of what it connects to
    # An existing net pulls a reading cell towards its driver and a driving cell towards its loads.
    for name in new_leaves:
        leaf_pulls[eco_leaves[name]] = [clock_driver_place[clock_choice[name]]]
    for name, prefix in enable_buffers.items():
        leaf_pulls[name] = [database.center(anchors[prefix])]
    places = estimate_places(removed_set, leaf_pulls)
    for name in new_insts:
        if places[name] is None:
            fail(f"new cell {name} connects to nothing placed")

    # Tap each reused net where its repair buffers bring it nearest
    # A new load on the driver side of a buffered net would load the tree's root, so each new
    # input takes the net of the nearest buffer of the same tree, which carries the same value.
    tree_cache = {}

    def buffer_tree(net):
        if net not in tree_cache:
            driver = database.driver(net)
            members = []
            if driver and driver[0] is not None and database.net_type.get(net) != "CLOCK":
                members.append((net, database.center(driver[0])))
                stack = [net]
                while stack:
                    current = stack.pop()
                    for inst, pin in database.loads(current):
                        if inst is None or inst in base_cells or inst in removed_set:
                            continue
                        if not database.insts[inst]["master"].startswith("BUF"):
                            continue
                        # Skip a buffer that the scan stitching moves to another net, with all
                        # behind it, because it will no longer carry this net's value.
                        if (inst, pin) in moved_pins:
                            continue
                        output = database.conns[inst].get("Y")
                        if output and output not in redriven_database:
                            members.append((output, database.center(inst)))
                            stack.append(output)
            tree_cache[net] = members
        return tree_cache[net]

    tapped = 0
    for index, (inst, pin, net) in enumerate(plan_connects):
        if net not in database.net_type or pin in ("CLK", "SE", "SI") \
                or database.pins[new_insts[inst]][pin][0] != "INPUT":
            continue
        members = buffer_tree(net)
        if len(members) > 1:
            nearest = min(members, key=lambda item: distance(item[1], places[inst]))[0]
            if nearest != net:
                plan_connects[index] = (inst, pin, nearest)
                tapped += 1
    say(f"{tapped} new inputs tap a repair buffer of their net")

    # Write the plan
    dirty = set(touched) | empty_nets | redriven_database
    for inst, pin, net in plan_connects + moves:
        dirty.add(net)
    for port, net in ports:
        dirty.add(net)
    with open(args.plan, "w") as file:
        file.write("# Functional ECO edits, written by scripts/eco_patch.py\n")
        for net in plan_nets:
            file.write(f"net\t{net}\n")
        for name in sorted(new_insts):
            x, y = places[name]
            file.write(f"inst\t{name}\t{new_insts[name]}\t{int(x)}\t{int(y)}\n")
        for inst, pin in disconnects:
            file.write(f"disconnect\t{inst}\t{pin}\n")
        for inst, pin, net in plan_connects:
            file.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst, pin, net in moves:
            file.write(f"move\t{inst}\t{pin}\t{net}\n")
        for port, net in ports:
            file.write(f"port\t{port}\t{net}\n")
        for inst in removed:
            file.write(f"remove\t{inst}\n")
        for net in sorted(dirty - empty_nets):
            file.write(f"dirty\t{net}\n")
        for net in sorted(empty_nets):
            file.write(f"drop\t{net}\n")

    # Check the plan on the database
    # The check above saw the base netlist. The database has its own buffers, clock gate copies and
    # scan chains, and the taps and scan moves happen after that check.
    applied_pins, scan_outputs = check_applied(database, eco, liberty, args.plan, args.workdir)

    # Write the report
    gates = len(new_insts) - len(new_leaves)
    with open(args.report, "w") as file:
        file.write("Functional ECO patch\n\n")
        file.write(f"base netlist      {args.base}\nECO netlist       {args.eco}\n")
        file.write(f"kept base         {args.keep_base}\nkept ECO          {args.keep_eco}\n")
        file.write(f"base database     {args.dump}\n\n")
        file.write(f"new gates         {gates}\nnew registers     {len(new_leaves)}\n")
        file.write(f"changed endpoints {len(changed)}\n")
        file.write(f"cut nets driven anew {len(redriven_nets)} of {sum(len(p) for p in cut_nets.values())}, "
                   f"for {len(redriven)} signals\n")
        file.write(f"database pins moved {len(moves) + len(ports)}\n")
        file.write(f"base nets reused  {len(reused)}\nremoved cells     {len(removed)}\n")
        file.write(f"gone registers    {len(lost_leaves)} (kept in the database)\n")
        file.write(f"check             the patched base netlist equals the ECO netlist at all "
                   f"{len(patched_endpoints)} endpoints (ABC fraig)\n")
        file.write(f"applied check     the database with the plan applied equals the ECO netlist at all "
                   f"{applied_pins} pins, {scan_outputs} scan outputs left out (ABC fraig)\n\n")
        file.write("New gates by master\n")
        masters = collections.Counter(master for name, master in new_insts.items() if name not in eco_leaves.values())
        for master, count in sorted(masters.items()):
            file.write(f"  {master:28s} {count}\n")
        file.write("\nNew registers\n")
        for name in new_leaves:
            file.write(f"  {eco_leaves[name]}  {register_masters[name]}  clock {clock_choice[name]}\n")
        file.write("\nScan insertion\n")
        for anchor, members, following in chains:
            file.write(f"  after {anchor}: {len(members)} registers, then {following}\n")
        file.write("\nCut nets driven anew (signal, base net)\n")
        for place in sorted(redriven_nets):
            file.write(f"  {cuts['base'][place][1]}  {place}{'  (inverted)' if cuts['base'][place][2] else ''}\n")
        file.write("\nChanged endpoints\n")
        for leaf, pin in sorted(changed, key=lambda item: (item[0] or "", item[1])):
            file.write(f"  {leaf or 'port'}/{pin}\n")
        file.write("\nMoved database pins\n")
        for inst, pin, net in moves:
            file.write(f"  {inst}/{pin} -> {net}\n")
        for port, net in ports:
            file.write(f"  port {port} -> {net}\n")
        file.write("\nRemoved cells\n")
        for inst in removed:
            file.write(f"  {inst} {database.insts[inst]['master']}\n")
        if lost_leaves:
            file.write("\nRegisters gone from the ECO netlist\n")
            for name in lost_leaves:
                file.write(f"  {name}\n")
    say(f"plan: {gates} gates, {len(new_leaves)} registers, {len(moves) + len(ports)} pins moved, "
        f"{len(redriven_nets)} cut nets driven anew, {len(removed)} cells removed, written to {args.plan}")


if __name__ == "__main__":
    main()
