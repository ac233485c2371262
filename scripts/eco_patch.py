#!/usr/bin/env python3
# Starvation rule netlist patch

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (BUFFER_MASTER, LEAF_MASTER, Database, Liberty, Netlist, apply_plan,  # noqa: E402
                         check_applied, facing_flops, fail, functional_classes, quiet_ports,
                         register_name, say)

SCAN_MASTER = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
INVERTER = "INVx1_ASAP7_75t_L"
SCAN_PINS = ("SI", "SE")


def escaped(name):
    """Database form of a name with brackets."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")


def read_map(path):
    """Rows of the port map: (port pattern, kind, base name pattern, pipe or None)."""
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "keep" and len(fields) == 2:
                rows.append((None, "keep", fields[1], None))
            elif fields[0] == "choice" and len(fields) == 4:
                rows.append((fields[1], "choice", fields[2], int(fields[3])))
            elif len(fields) in (3, 4) and fields[1] in ("signal", "register", "net", "replace", "clock"):
                rows.append(tuple(fields[:3]) + (fields[3] if len(fields) == 4 else None,))
            else:
                fail(f"{path} line {number}: cannot read '{line}'")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the edits that patch the starvation rule into the routed database.")
    parser.add_argument("--dump", required=True, help="connectivity dump of the routed base database")
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist, for names and the final check")
    parser.add_argument("--keep-base", required=True, help="base netlist synthesized with its signals kept")
    parser.add_argument("--patch-rtl", required=True, help="RTL of the patch module")
    parser.add_argument("--patch-top", default="trp_starvation_patch", help="name of the patch module")
    parser.add_argument("--synth-script", default="flow/eco_patch_synth.tcl", help="Yosys script of the patch")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cell patterns that the patch must not use")
    parser.add_argument("--map", required=True, help="port map of the patch module onto base signals")
    parser.add_argument("--pipes", nargs="+", default=["u_pipe0", "u_pipe1"], help="instances that take the patch")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the cells")
    parser.add_argument("--plan", required=True, help="edits for flow/eco_patch.tcl")
    parser.add_argument("--report", required=True, help="patch report")
    parser.add_argument("--workdir", default=".", help="folder for the matching networks")
    parser.add_argument("--anchor", default="u_bin_table.close_valid",
                        help="register beside which the new registers are clocked and stitched")
    parser.add_argument("--leaf-radius", type=float, default=5.0, help="clock leaf search radius in um")
    parser.add_argument("--leaf-reach", type=float, default=40.0, help="widest clock leaf search in um")
    parser.add_argument("--leaf-limit", type=int, default=9, help="flops that a clock leaf may clock")
    parser.add_argument("--leaf-added", type=int, default=3, help="new flops that one clock leaf may take")
    parser.add_argument("--sdc", default="constraints/trp_func.sdc",
                        help="functional constraints, for the clock ports and the ports held by case analysis")
    parser.add_argument("--scan-enable-cell", default="BUFx4f_ASAP7_75t_L",
                        help="buffer that drives the scan enable of each group of new registers")
    parser.add_argument("--window", type=float, default=10.0, help="side of a placement window in um")
    parser.add_argument("--window-area", type=float, default=0.50, help="cell area that a window may hold")
    parser.add_argument("--window-pins", type=int, default=2200, help="pins that a window may hold")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    database = Database(args.dump)
    eco = Netlist(args.eco, database, "eco")
    keep_base = Netlist(args.keep_base, database, "kept base")
    default_patch = synthesize_patch(args, database, {}, "default")
    patch = default_patch
    liberty = Liberty(args.liberty)
    rows = read_map(args.map)

    # Read the base database as a netlist
    empty_plan = os.path.join(args.workdir, "eco_empty_plan.txt")
    with open(empty_plan, "w") as file:
        file.write("# no edits\n")
    base, _, _ = apply_plan(database, empty_plan)
    leaf_names = {name: register_name(name) for name in base.cells if base.is_leaf(name)}

    # Build each product of base signals that the map names, such as a&~b, beside the kept signals
    def expand_bits(port):
        name = re.sub(r"\[(\*|\d+)\]$", "", port)
        bits = [bit for bit in default_patch.ports if re.sub(r"\[\d+\]$", "", bit) == name]
        single = re.search(r"\[(\d+)\]$", port)
        return [bit for bit in bits if not single or bit == f"{name}[{single.group(1)}]"]

    products = {}

    def add_products(port, base_name, only):
        for prefix in args.pipes:
            if only not in (None, prefix):
                continue
            for bit in expand_bits(port):
                index = re.search(r"\[(\d+)\]$", bit)
                target = base_name.replace("{pipe}", prefix)
                if index:
                    target = target.replace("*", index.group(1))
                if target in products:
                    continue
                inputs = []
                for term in target.split("&"):
                    net = escaped(term.lstrip("~"))
                    if net not in keep_base.driver:
                        fail(f"product {target}: {term.lstrip('~')} is not in the kept base netlist")
                    if term.startswith("~"):
                        inverse = f"probe{len(products)}_not{len(inputs)}"
                        keep_base.add_cell(inverse, INVERTER, {"A": net, "Y": inverse}, {"A": "INPUT", "Y": "OUTPUT"})
                        net = inverse
                    inputs.append(net)
                while len(inputs) > 1:
                    output = f"probe{len(products)}_and{len(inputs)}"
                    keep_base.add_cell(output, "AND2x2_ASAP7_75t_L", {"A": inputs[0], "B": inputs[1], "Y": output},
                                       {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"})
                    inputs = [output] + inputs[2:]
                products[target] = inputs[0]

    for port, kind, base_names, only in rows:
        if kind not in ("signal", "replace"):
            continue
        for base_name in base_names.split("|"):
            if "&" in base_name:
                add_products(port, base_name.split("@")[0], only)

    # Find every base signal's function among the database nets
    classes = functional_classes([("db", base), ("kept", keep_base)], liberty, {}, args.workdir, "signals",
                                 leaf_names)
    by_node = collections.defaultdict(list)
    for (label, net), (node, polarity) in classes.items():
        if label == "db":
            by_node[node].append((net, polarity))

    def signal_of(kind, name):
        """Function node and polarity of a base signal, a register output or a database net."""
        if kind in ("signal", "replace"):
            name = name.split("@")[0]
            key = ("kept", products[name] if name in products else escaped(name))
            if key not in classes:
                fail(f"signal {name} is not in the kept base netlist")
            return classes[key]
        if kind == "register":
            inst = database.registers.get(escaped(name))
            if inst is None:
                fail(f"register {name} is not in the database")
            net = database.conns[inst].get("QN")
            node, polarity = classes[("db", net)]
            return node, polarity ^ 1
        if ("db", name) not in classes:
            fail(f"net {name} is not in the database")
        return classes[("db", name)]

    def scan_link(net):
        """A net that feeds scan inputs alone, whose buffer the scan stitching may take elsewhere."""
        loads = database.loads(net)
        for inst, pin in loads:
            if pin in SCAN_PINS or (inst is None and pin.startswith("scan_out")):
                continue
            if inst is None or not BUFFER_MASTER.match(database.insts[inst]["master"]):
                return False
            if not scan_link(database.conns[inst].get("Y")):
                return False
        return bool(loads)

    def loads_of(target, net):
        """Loads of a net, or with target A@B only those of cells whose output has B's function."""
        loads = database.loads(net)
        if "@" not in target:
            return loads
        node = signal_of("replace", target.split("@")[1])[0]
        kept = []
        for inst, pin in loads:
            if inst is None:
                continue
            for other_pin, other in database.conns[inst].items():
                if database.direction(inst, other_pin) == "OUTPUT" and classes.get(("db", other), ("",))[0] == node:
                    kept.append((inst, pin))
        return kept

    def nets_of(signal):
        node, polarity = signal
        if node == "const0":
            fail("a mapped base signal is constant")
        return [(net, other ^ polarity) for net, other in by_node.get(node, [])]

    # Join a product that no net carries
    # Synthesis can split a product of base signals over the gates that use it: the product's
    # complement is then the OR of two nets that enter each of those gates side by side, in one OR
    # group of the gate. For each such product the patch adds a gate that joins the two nets, reads
    # the product from it, and moves the pair pins of those gates to its output. The final check
    # proves the database with the plan applied equal to the ECO netlist.
    def or_groups(master, pins):
        """Input pins of a gate that form one OR group, as lists."""
        kind = re.match(r"^(N?OR|AOI?|OAI?)(\d+)", master)
        if not kind:
            return []
        if kind.group(1) in ("OR", "NOR"):
            return [sorted(pins)]
        letters = collections.defaultdict(list)
        for pin in pins:
            letters[pin[0]].append(pin)
        if kind.group(1) in ("OA", "OAI"):
            return [group for group in letters.values() if len(group) > 1]
        return [[group[0] for group in letters.values() if len(group) == 1]]

    def product_missing(target):
        node = signal_of("signal", target)
        return not [net for net, _ in nets_of(node) if database.driver(net) is not None
                    and database.net_type.get(net) == "SIGNAL" and not scan_link(net)]

    missing = []
    for port, kind, base_names, only in rows:
        if kind not in ("signal", "replace"):
            continue
        # a row with alternatives takes the first that has a net
        first = base_names.split("|")[0]
        if "|" in base_names or "&" not in first or "@" in first:
            continue
        for prefix in args.pipes:
            if only not in (None, prefix):
                continue
            for bit in expand_bits(port):
                index = re.search(r"\[(\d+)\]$", bit)
                target = first.replace("{pipe}", prefix)
                if index:
                    target = target.replace("*", index.group(1))
                if target not in missing and product_missing(target):
                    missing.append(target)

    joins = {}
    if missing:
        probes = {}
        for target in missing:
            seeds = set()
            for term in target.split("&"):
                key = ("kept", escaped(term.lstrip("~")))
                if key in classes:
                    seeds.update(net for net, _ in nets_of(classes[key]))
            region = set(seeds)
            frontier = set(seeds)
            for _ in range(4):
                reached = set()
                for net in frontier:
                    for inst, pin in database.loads(net):
                        if inst is None or LEAF_MASTER.match(database.insts[inst]["master"]):
                            continue
                        for other_pin, other in database.conns[inst].items():
                            if database.direction(inst, other_pin) == "OUTPUT" and other not in region:
                                reached.add(other)
                region |= reached
                frontier = reached
            for net in region:
                for inst, _ in database.loads(net):
                    if inst is None:
                        continue
                    inputs = {pin: other for pin, other in database.conns[inst].items()
                              if database.direction(inst, pin) == "INPUT"}
                    for group in or_groups(database.insts[inst]["master"], inputs):
                        for a in group:
                            for b in group:
                                pair = tuple(sorted((inputs[a], inputs[b])))
                                if a < b and pair[0] != pair[1] and (net in pair) and (target, pair) not in probes:
                                    name = f"join_probe{len(probes)}"
                                    probes[(target, pair)] = name
                                    base.add_cell(name, "OR2x2_ASAP7_75t_L", {"A": pair[0], "B": pair[1], "Y": name},
                                                  {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"})
        say(f"join: {len(missing)} products without a net, {len(probes)} pairs of nets probed")
        joined = functional_classes([("db", base), ("kept", keep_base)], liberty, {}, args.workdir, "joins",
                                    leaf_names)
        for (target, pair), name in sorted(probes.items()):
            name_node = joined.get(("db", name))
            target_node = joined.get(("kept", products[target]))
            if name_node and target_node and name_node[0] == target_node[0] and target not in joins:
                # the pair's OR is the product's complement when the polarities differ
                if name_node[1] == target_node[1]:
                    continue
                gates = []
                for inst, pin in database.loads(pair[0]):
                    if inst is None:
                        continue
                    inputs = {p: n for p, n in database.conns[inst].items() if database.direction(inst, p) == "INPUT"}
                    for group in or_groups(database.insts[inst]["master"], inputs):
                        pins = [p for p in group if inputs[p] in pair]
                        if len(pins) >= 2 and {inputs[p] for p in pins} == set(pair) and (inst, pins) not in gates:
                            gates.append((inst, pins))
                joins[target] = (pair, gates)
                say(f"join: {target} is the complement of {pair[0]} | {pair[1]}, which meet in "
                    f"{len(gates)} gates")
        for name in probes.values():
            del base.cells[name]
            del base.driver[name]
        for (target, pair), name in probes.items():
            for net in pair:
                base.loads[net] = [load for load in base.loads[net] if load[1] != name]
        unjoined = [target for target in missing if target not in joins]
        if unjoined:
            say(f"join: no pair of nets found for {unjoined}")

    # Expand the map for each pipe over the bits of each port
    port_bits = collections.defaultdict(list)
    for bit in patch.ports:
        port_bits[re.sub(r"\[\d+\]$", "", bit)].append(bit)

    # Choose, for each bit, the first alternative that has a database net
    choices = {}

    def choose(base_names, prefix, index):
        key = (base_names, prefix, index)
        if key not in choices:
            options = base_names.split("|")
            choices[key] = 0
            for number, option in enumerate(options):
                target = option.replace("{pipe}", prefix)
                if index is not None:
                    target = target.replace("*", index)
                found = [net for net, _ in nets_of(signal_of("replace", target)) if database.driver(net) is not None
                         and loads_of(target, net)]
                if found:
                    choices[key] = number
                    break
            say(f"choice: {prefix} {options[choices[key]]} for bit {index}")
        return choices[key]

    def expand(port, base_name, prefix):
        name = re.sub(r"\[(\*|\d+)\]$", "", port)
        bits = port_bits.get(name)
        single = re.search(r"\[(\d+)\]$", port)
        if single:
            bits = [bit for bit in bits if bit == f"{name}[{single.group(1)}]"]
        if not bits:
            fail(f"the patch module has no port {name}")
        result = []
        for bit in bits:
            index = re.search(r"\[(\d+)\]$", bit)
            if (port.endswith("]")) != bool(index):
                fail(f"port {port} of the map does not match the patch module's {bit}")
            option = base_name
            if "|" in base_name:
                option = base_name.split("|")[choose(base_name, prefix, index.group(1) if index else None)]
            target = option.replace("{pipe}", prefix)
            if index:
                target = target.replace("*", index.group(1))
            result.append((bit, target))
        return result

    new_insts = {}
    new_nets = []
    connects = []
    moves = []
    keeps = {}
    replaced = []
    new_registers = {}
    report_inputs = []

    def add_inst(name, master):
        if name in database.insts or name in new_insts:
            fail(f"instance {name} is already in the database")
        new_insts[name] = master

    def add_net(name):
        if name in database.net_type or name in new_nets:
            fail(f"net {name} is already in the database")
        new_nets.append(name)
        return name

    eco_leaves = {register_name(name): name for name in eco.cells if eco.is_leaf(name)}
    patches = {}
    anchored = set()
    moved_pins = set()
    for pipe_index, prefix in enumerate(args.pipes):
        tag = f"eco_starve{pipe_index}"

        # Choose the forms that the pipe's base nets allow
        parameters = {}
        for port, kind, name, alternative in rows:
            if kind != "choice":
                continue
            target_row = [row for row in rows if row[0] and row[0].startswith(name) and row[1] == "replace"]
            if len(target_row) != 1:
                fail(f"choice {port} names no one replaced port {name}")
            bits = expand_bits(target_row[0][0])
            value = 0
            for bit in bits:
                index = re.search(r"\[(\d+)\]$", bit)
                if choose(target_row[0][2], prefix, index.group(1) if index else None) == alternative:
                    value |= 1 << (int(index.group(1)) if index else 0)
            parameters[port] = f"{len(bits)}'d{value}"

        # Take each input from the base net of its function with the fewest loads, in either polarity
        inputs = []
        for port, kind, base_name, only in rows:
            if kind in ("keep", "replace", "clock", "choice") or only not in (None, prefix):
                continue
            for bit, target in expand(port, base_name, prefix):
                if default_patch.ports[bit] != "input":
                    fail(f"port {bit} of the map is no input")
                candidates = [item for item in nets_of(signal_of(kind, target)) if database.driver(item[0]) is not None
                              and database.net_type.get(item[0]) == "SIGNAL" and not scan_link(item[0])]
                candidates.sort(key=lambda item: (len(database.loads(item[0])), item[1], item[0]))
                if not candidates and target in joins:
                    # the join gate's output, which carries the product's complement
                    pair, _ = joins[target]
                    join_net = add_net(f"{tag}_join_{re.sub(r'[^A-Za-z0-9_]', '_', bit)}")
                    join_inst = f"{tag}_join_{re.sub(r'[^A-Za-z0-9_]', '_', bit)}_or"
                    add_inst(join_inst, "OR2x2_ASAP7_75t_L")
                    connects.extend([(join_inst, "A", pair[0]), (join_inst, "B", pair[1]), (join_inst, "Y", join_net)])
                    candidates = [(join_net, 1)]
                if not candidates:
                    found = [(item[0], database.driver(item[0]) is not None, database.net_type.get(item[0]),
                              scan_link(item[0])) for item in nets_of(signal_of(kind, target))]
                    fail(f"{target} has no net in the database (of its function: {found})")
                inputs.append((bit, target) + candidates[0])

        # Find the loads of each replaced signal, in the polarity of their net
        # Buffers and inverters between nets of the signal's function stay, and so do scan pins.
        outputs = []
        for port, kind, base_name, _ in rows:
            if kind != "replace":
                continue
            for bit, target in expand(port, base_name, prefix):
                if default_patch.ports[bit] != "output":
                    fail(f"port {bit} of the map is no output")
                members = dict(nets_of(signal_of("replace", target)))
                if not members and target in joins:
                    # the pair pins of the gates where the joined nets meet read the complement
                    pair, gates = joins[target]
                    loads = []
                    for inst, pins in gates:
                        for pin in pins:
                            if (inst, pin) in moved_pins:
                                fail(f"{inst}/{pin} is moved twice")
                            moved_pins.add((inst, pin))
                            loads.append((inst, pin, database.conns[inst][pin], 1))
                    outputs.append((bit, target, 0, loads))
                    continue
                internal = set()
                for net in members:
                    driver = database.driver(net)
                    if driver and driver[0] is not None:
                        master = database.insts[driver[0]]["master"]
                        source = database.conns[driver[0]].get("A")
                        if re.match(r"^(BUF|INV|HB)", master) and source in members:
                            internal.add(driver[0])
                loads = []
                for net, polarity in sorted(members.items()):
                    for inst, pin in loads_of(target, net):
                        if inst is None:
                            fail(f"{target} drives port {pin}, which the patch cannot move")
                        if inst in internal or pin in SCAN_PINS:
                            continue
                        if (inst, pin) in moved_pins:
                            fail(f"{inst}/{pin} is moved twice")
                        moved_pins.add((inst, pin))
                        loads.append((inst, pin, net, polarity))
                outputs.append((bit, target, len(members), loads))

        # Synthesize the pipe's copy behind a wrapper that takes and gives each polarity it needs
        patch, wrapper_inputs, wrapper_outputs = synthesize_wrapped(args, database, default_patch, parameters,
                                                                    prefix, inputs, outputs)
        patches[prefix] = patch
        net_of = {}
        for wrapper_port, (bit, target, net, polarity) in wrapper_inputs.items():
            if patch.loads.get(wrapper_port):
                net_of[wrapper_port] = net
                report_inputs.append((prefix, bit, target, net, polarity))
        with open(os.path.join(args.workdir, f"patch_{prefix}_ports.txt"), "w") as file:
            for port, (bit, target, net, polarity) in wrapper_inputs.items():
                file.write(f"{port}\t{bit}\t{target}\t{net}\t{polarity}\n")
            for (bit, polarity), port in wrapper_outputs.items():
                file.write(f"{port}\t{bit}\tpolarity {polarity}\n")
        clock_port = [port for port, kind, _, _ in rows if kind == "clock"]
        unmapped = [bit for bit, kind in patch.ports.items() if kind == "input" and bit not in net_of
                    and bit not in clock_port and patch.loads.get(bit)]
        if unmapped:
            fail(f"patch inputs {unmapped[:5]} have no row in the map")

        # Find the gates between the inputs and the outputs, which stay beside the logic they join
        output_cone = set()
        stack = [bit for bit, kind in patch.ports.items() if kind == "output"]
        while stack:
            driver = patch.driver.get(stack.pop())
            if not driver or driver[0] != "cell" or driver[1] in output_cone or patch.is_leaf(driver[1]):
                continue
            output_cone.add(driver[1])
            cell = patch.cells[driver[1]]
            stack += [net for pin, net in cell["pins"].items() if cell["dirs"][pin] != "OUTPUT"]

        # Copy the patch module's gates and nets
        def patch_net(net):
            if net in ("$const0", "$const1"):
                fail("the patch module drives a constant, which the map cannot place")
            if net not in net_of:
                net_of[net] = add_net(f"{tag}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}")
            return net_of[net]

        for name, cell in sorted(patch.cells.items()):
            if cell["master"] == "$assign":
                fail("the patch module holds an assign, which the map cannot place")
            if patch.is_leaf(name):
                local = register_name(name).removeprefix("u_core.")
                full = escaped(f"{prefix}.u_bin_table.{local}")
                if full not in eco_leaves:
                    fail(f"patch register {local} has no register {full} in the ECO netlist")
                inst = eco_leaves[full]
                master = SCAN_MASTER.get(cell["master"])
                if master is None:
                    fail(f"patch register {local} is a {cell['master']}, which has no scan twin here")
                add_inst(inst, master)
                new_registers[inst] = (prefix, master)
                for pin, net in cell["pins"].items():
                    if pin != "CLK":
                        connects.append((inst, pin, patch_net(net)))
                continue
            inst = f"{tag}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
            add_inst(inst, cell["master"])
            if name in output_cone:
                anchored.add(inst)
            for pin, net in cell["pins"].items():
                connects.append((inst, pin, patch_net(net)))

        # Move each load to the patch output of its polarity
        for bit, target, count, loads in outputs:
            for inst, pin, net, polarity in loads:
                moves.append((inst, pin, patch_net(wrapper_outputs[(bit, polarity)]), net))
            replaced.append((prefix, bit, target, count, len(loads)))

        # Remember the registers whose next state stays as in the base
        for _, kind, base_name, _ in rows:
            if kind == "keep":
                keeps[escaped(base_name.replace("{pipe}", prefix))] = prefix

    say(f"patch: {len(new_insts) - len(new_registers)} gates and {len(new_registers)} registers in "
        f"{len(args.pipes)} copies, {len(moves)} base pins moved to them")

    # Keep the old logic ahead of the registers that the rule leaves alone
    # A base gate that feeds such a register and a moved pin as well is copied with its old inputs.
    moved_at = {(inst, pin): old for inst, pin, _, old in moves}
    copies = {}
    copy_count = 0
    for register, prefix in sorted(keeps.items()):
        inst = database.registers.get(register)
        if inst is None:
            fail(f"register {register} that keeps its logic is not in the database")
        dirty = {}

        def is_dirty(cell):
            if cell in dirty:
                return dirty[cell]
            dirty[cell] = False
            master = database.insts[cell]["master"]
            if LEAF_MASTER.match(master) or database.master_type[master] == "BLOCK":
                return False
            result = False
            for pin, net in database.conns[cell].items():
                if database.direction(cell, pin) != "INPUT":
                    continue
                if (cell, pin) in moved_at:
                    result = True
                driver = database.driver(net)
                if driver and driver[0] is not None and is_dirty(driver[0]):
                    result = True
            dirty[cell] = result
            return result

        def old_copy(cell):
            if cell in copies:
                return copies[cell]
            name = f"eco_keep_{copy_count + len(copies)}"
            add_inst(name, database.insts[cell]["master"])
            output_pin = [pin for pin in database.conns[cell] if database.direction(cell, pin) == "OUTPUT"]
            if len(output_pin) != 1:
                fail(f"cell {cell} to copy has {len(output_pin)} outputs")
            output = add_net(f"{name}_net")
            copies[cell] = output
            connects.append((name, output_pin[0], output))
            for pin, net in database.conns[cell].items():
                if database.direction(cell, pin) != "INPUT":
                    continue
                driver = database.driver(net)
                if (cell, pin) not in moved_at and driver and driver[0] is not None and is_dirty(driver[0]):
                    connects.append((name, pin, old_copy(driver[0])))
                else:
                    connects.append((name, pin, net))
            return output

        net = database.conns[inst].get("D")
        driver = database.driver(net)
        if driver and driver[0] is not None and is_dirty(driver[0]):
            moves.append((inst, "D", old_copy(driver[0]), net))
            say(f"keep: {register} reads a copy of its old logic")
    say(f"keep: {len(copies)} base gates copied with their old inputs")

    # Estimate where each new cell goes, at the centre of what it connects to
    def center(inst):
        return database.center(inst)

    pulls = collections.defaultdict(list)
    members_of = collections.defaultdict(list)
    for inst, pin, net in connects:
        if net in database.net_type:
            driver = database.driver(net)
            if database.pins[new_insts[inst]][pin][0] == "INPUT" and driver and driver[0] is not None:
                pulls[inst].append(center(driver[0]))
        else:
            members_of[net].append(inst)
    for inst, pin, net, _ in moves:
        members_of[net].append(("fixed", center(inst)))
    places = {name: None for name in new_insts}
    neighbours = collections.defaultdict(list)
    for net, members in members_of.items():
        for member in members:
            if isinstance(member, tuple):
                continue
            for other in members:
                if other != member:
                    neighbours[member].append(other)
    for _ in range(60):
        for name in sorted(new_insts):
            points = list(pulls[name])
            for other in neighbours[name]:
                if isinstance(other, tuple):
                    points.append(other[1])
                elif places.get(other) is not None:
                    points.append(places[other])
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spread the new cells over windows that have room
    # The centres of what they connect to draw the new cells into the bin table's decode, where a
    # 10 um window of pipe 1 reached 60% cell area and about 3,000 pins, and r32's detailed route
    # stalled at 375 markers there. Each window takes new cells only up to a cap of cell area and
    # pins, and the rest go to the nearest window with room.
    window = args.window * args.dbu
    base_area = collections.Counter()
    base_pins = collections.Counter()
    for name, item in database.insts.items():
        if database.master_type[item["master"]] == "BLOCK":
            for wx in range(int(item["x"] // window), int((item["x"] + item["width"]) // window) + 1):
                for wy in range(int(item["y"] // window), int((item["y"] + item["height"]) // window) + 1):
                    base_area[(wx, wy)] += window * window
            continue
        key = (int((item["x"] + item["width"] / 2) // window), int((item["y"] + item["height"] / 2) // window))
        base_area[key] += item["width"] * item["height"]
        base_pins[key] += len(database.conns.get(name, {}))
    area_cap = args.window_area * window * window
    pins_cap = args.window_pins
    core = [(item["x"], item["y"]) for item in database.insts.values()]
    columns = range(int(min(x for x, _ in core) // window), int(max(x for x, _ in core) // window) + 1)
    rows_range = range(int(min(y for _, y in core) // window), int(max(y for _, y in core) // window) + 1)
    cell_area = {name: liberty.areas.get(master, 0.1) * 1e6 for name, master in new_insts.items()}
    cell_pins = collections.Counter(inst for inst, _, _ in connects)
    taken = collections.Counter()
    taken_pins = collections.Counter()
    filled = collections.Counter()
    moved_away = 0
    # The gates on the paths from the base's nets back to the base stay where they are drawn, and
    # take their window's room first. The logic that feeds the new registers alone may move.
    for name in sorted(new_insts, key=lambda item: (item not in anchored and not item.startswith("eco_keep"),
                                                    places[item] is None, places[item] or (0, 0), item)):
        if places[name] is None:
            continue
        home = (int(places[name][0] // window), int(places[name][1] // window))

        def room(key):
            return (base_area[key] + taken[key] + cell_area[name] <= area_cap
                    and base_pins[key] + taken_pins[key] + cell_pins[name] <= pins_cap)

        target = home
        if not room(home) and name not in anchored and not name.startswith("eco_keep"):
            options = [(abs(wx - home[0]) + abs(wy - home[1]), wx, wy) for wx in columns for wy in rows_range
                       if room((wx, wy))]
            if not options:
                fail(f"no window has room for new cell {name}")
            target = min(options)[1:]
            moved_away += 1
        taken[target] += cell_area[name]
        taken_pins[target] += cell_pins[name]
        if target != home:
            slot = filled[target]
            filled[target] += 1
            places[name] = ((target[0] + 0.1 + 0.2 * (slot % 5)) * window,
                            (target[1] + 0.1 + 0.2 * ((slot // 5) % 5)) * window)
    say(f"{moved_away} new cells placed in a window other than their own, to keep each under "
        f"{args.window_area:.0%} cell area and {pins_cap} pins")

    # Choose the clock leaf of each new register near its estimated place
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def clock_source(net):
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

    clock_rows = [(port, base_name) for port, kind, base_name, _ in rows if kind == "clock"]
    if len(clock_rows) != 1:
        fail("the map must name the one clock port of the patch module")
    clock_port = clock_rows[0][1]
    # Leaves that clock a flop facing a port are left out, so that no port budget moves. A leaf
    # takes at most three new flops and nine in all, because a leaf of eleven broke the clock pin
    # slew limit at TT (60.2 ps).
    facing = facing_flops(database, quiet_ports(args.sdc))
    leaves = {}
    for net in database.net_type:
        sinks = flop_sinks(net)
        if sinks and clock_source(net) == (clock_port, False) and not facing.intersection(sinks):
            driver = database.driver(net)
            if driver and driver[0] is not None:
                leaves[net] = (len(sinks), center(driver[0]))
    added = collections.Counter()
    clock_choice = {}
    for inst in sorted(new_registers):
        target = places[inst]
        reach = args.leaf_radius * args.dbu
        candidates = []
        while not candidates and reach <= args.leaf_reach * args.dbu:
            for net, (count, place) in leaves.items():
                gap = distance(place, target)
                if gap <= reach and count + added[net] < args.leaf_limit and added[net] < args.leaf_added:
                    candidates.append((count + added[net], gap, net))
            reach += 5 * args.dbu
        if not candidates:
            fail(f"no ungated {clock_port} leaf with room within {args.leaf_reach:.0f} um of {inst}")
        clock_choice[inst] = min(candidates)[2]
        added[clock_choice[inst]] += 1
        connects.append((inst, "CLK", clock_choice[inst]))
        places[inst] = ((places[inst][0] * 2 + leaves[clock_choice[inst]][1][0]) / 3,
                        (places[inst][1] * 2 + leaves[clock_choice[inst]][1][1]) / 3)

    # Stitch each pipe's registers into the anchor's scan chain, right after the anchor
    chains = []
    for pipe_index, prefix in enumerate(args.pipes):
        members = sorted(inst for inst, (owner, _) in new_registers.items() if owner == prefix)
        anchor = database.registers.get(escaped(f"{prefix}.{args.anchor}"))
        if anchor is None:
            fail(f"anchor register {prefix}.{args.anchor} is not in the database")
        anchor_out = database.conns[anchor].get("QN")
        scan_enable = database.conns[anchor].get("SE")
        next_links = []
        for inst, pin in database.loads(anchor_out):
            if inst is None:
                continue
            if pin == "SI":
                next_links.append((inst, pin))
                continue
            current = inst
            while BUFFER_MASTER.match(database.insts[current]["master"]):
                output = database.conns[current].get("Y")
                following = database.loads(output) if output else []
                if len(following) != 1 or following[0][0] is None:
                    break
                if following[0][1] == "SI":
                    next_links.append((inst, pin))
                    break
                current = following[0][0]
        if len(next_links) != 1:
            fail(f"cannot find the one scan link after {anchor}")
        # Drive the new scan enables from a buffer of their own
        enable_buffer = f"eco_starve{pipe_index}_scan_enable"
        add_inst(enable_buffer, args.scan_enable_cell)
        enable_net = add_net(f"{enable_buffer}_net")
        connects.extend([(enable_buffer, "A", scan_enable), (enable_buffer, "Y", enable_net)])
        places[enable_buffer] = center(anchor)
        previous = anchor_out
        for inst in members:
            connects.append((inst, "SE", enable_net))
            connects.append((inst, "SI", previous))
            previous = [net for name, pin, net in connects if name == inst and pin == "QN"][0]
        moves.append((*next_links[0], previous, database.conns[next_links[0][0]][next_links[0][1]]))
        chains.append((anchor, members, next_links[0]))

    # Tap each base input where its buffer tree or an equal net lies nearest
    equal_nets = {}
    for prefix, bit, target, net, polarity in report_inputs:
        if ("db", net) not in classes:
            # a join gate's output, which no base net equals
            continue
        node, base_polarity = classes[("db", net)]
        equal_nets[net] = [other for other, other_polarity in by_node[node] if other_polarity == base_polarity
                           and database.driver(other) is not None and database.driver(other)[0] is not None
                           and database.net_type.get(other) == "SIGNAL" and not scan_link(other)]
    moved_new = {net for _, _, net, _ in moves}
    tapped = 0
    for index, (inst, pin, net) in enumerate(connects):
        if net not in equal_nets or pin in ("CLK",) + SCAN_PINS or database.pins[new_insts[inst]][pin][0] != "INPUT":
            continue
        if places.get(inst) is None:
            continue
        options = [other for other in equal_nets[net] if other not in moved_new]
        nearest = min(options, key=lambda other: distance(center(database.driver(other)[0]), places[inst]))
        if nearest != net:
            connects[index] = (inst, pin, nearest)
            tapped += 1
    say(f"{tapped} patch inputs tap an equal base net nearer to them")

    for name in new_insts:
        if places.get(name) is None:
            fail(f"new cell {name} connects to nothing placed")

    # Write the plan
    dirty = set()
    for inst, pin, net in connects:
        dirty.add(net)
    for inst, pin, net, old in moves:
        dirty.update((net, old))
    with open(args.plan, "w") as file:
        file.write("# Starvation rule edits, written by scripts/eco_patch.py\n")
        for net in new_nets:
            file.write(f"net\t{net}\n")
        for name in sorted(new_insts):
            x, y = places[name]
            file.write(f"inst\t{name}\t{new_insts[name]}\t{int(x)}\t{int(y)}\n")
        for inst, pin, net in connects:
            file.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst, pin, net, _ in moves:
            file.write(f"move\t{inst}\t{pin}\t{net}\n")
        for net in sorted(dirty):
            file.write(f"dirty\t{net}\n")

    # Prove the database with the plan applied equal to the ECO netlist
    applied_pins, scan_outputs = check_applied(database, eco, liberty, args.plan, args.workdir)

    # Write the report
    gates = {name: master for name, master in new_insts.items() if name not in new_registers}
    with open(args.report, "w") as file:
        file.write("Starvation rule patch\n\n")
        file.write(f"ECO netlist       {args.eco}\nkept base         {args.keep_base}\n")
        file.write(f"patch module      {args.patch_rtl}\nbase database     {args.dump}\n\n")
        file.write(f"{'pipe':10s} {'gates':>6s} {'registers':>10s} {'area um2':>9s}\n")
        for pipe_index, prefix in enumerate(args.pipes):
            own = [name for name in new_insts if name.startswith(f"eco_starve{pipe_index}")
                   or new_registers.get(name, ("",))[0] == prefix]
            area = sum(liberty.areas.get(new_insts[name], 0.0) for name in own)
            own_gates = [name for name in own if name not in new_registers]
            file.write(f"{prefix:10s} {len(own_gates):6d} {len(own) - len(own_gates):10d} {area:9.2f}\n")
        keep_gates = [name for name in new_insts if name.startswith("eco_keep_")]
        file.write(f"{'copies':10s} {len(keep_gates):6d} {0:10d} "
                   f"{sum(liberty.areas.get(new_insts[name], 0.0) for name in keep_gates):9.2f}\n\n")
        file.write(f"base pins moved   {len(moves)}\nbase cells removed 0\n")
        file.write(f"applied check     the database with the plan applied equals the ECO netlist at all "
                   f"{applied_pins} pins, {scan_outputs} scan outputs left out (ABC fraig)\n\n")
        file.write("New gates by master\n")
        for master, count in sorted(collections.Counter(gates.values()).items()):
            file.write(f"  {master:28s} {count}\n")
        file.write("\nInputs (pipe, port, base signal, database net, taken inverted)\n")
        for prefix, bit, target, net, polarity in report_inputs:
            file.write(f"  {prefix}  {bit}  {target}  {net}{'  inverted' if polarity else ''}\n")
        file.write("\nReplaced signals (pipe, port, base signal, nets of its function, pins moved)\n")
        for prefix, bit, target, count, pins in replaced:
            file.write(f"  {prefix}  {bit}  {target}  {count}  {pins}\n")
        file.write("\nNew registers\n")
        for inst in sorted(new_registers):
            file.write(f"  {inst}  {new_registers[inst][1]}  clock {clock_choice[inst]}\n")
        file.write("\nScan insertion\n")
        for anchor, members, following in chains:
            file.write(f"  after {anchor}: {len(members)} registers, then {following[0]}/{following[1]}\n")
        file.write("\nMoved base pins (pin, new net, old net)\n")
        for inst, pin, net, old in moves:
            file.write(f"  {inst}/{pin}  {net}  {old}\n")
    say(f"plan: {len(gates)} gates, {len(new_registers)} registers, {len(moves)} pins moved, written to {args.plan}")


def synthesize_wrapped(args, database, core, parameters, label, inputs, outputs):
    """Patch netlist of one pipe behind a wrapper of one-bit ports in the polarities that it needs."""
    widths = collections.Counter(re.sub(r"\[\d+\]$", "", bit) for bit in core.ports)
    lines = [f"module {args.patch_top}_wrap ("]
    ports = ["  input  logic clk"]
    body = []
    wrapper_inputs = {}
    wrapper_outputs = {}
    declared = set()

    def core_bit(bit):
        name = re.sub(r"\[\d+\]$", "", bit)
        if name not in declared:
            declared.add(name)
            body.append(f"  logic [{widths[name] - 1}:0] core_{name};" if widths[name] > 1 or bit != name
                        else f"  logic core_{name};")
        return "core_" + bit

    for number, (bit, target, net, polarity) in enumerate(inputs):
        port = f"in_{number}"
        ports.append(f"  input  logic {port}")
        body.append(f"  assign {core_bit(bit)} = {'~' if polarity else ''}{port};")
        wrapper_inputs[port] = (bit, target, net, polarity)
    number = 0
    for bit, target, count, loads in outputs:
        for polarity in sorted({item[3] for item in loads}):
            port = f"out_{number}"
            number += 1
            ports.append(f"  output logic {port}")
            body.append(f"  assign {port} = {'~' if polarity else ''}{core_bit(bit)};")
            wrapper_outputs[(bit, polarity)] = port
    for bit, kind in core.ports.items():
        name = re.sub(r"\[\d+\]$", "", bit)
        if kind == "output" and name not in declared:
            core_bit(bit)
    connections = ["    .clk(clk)"]
    for name in sorted({re.sub(r"\[\d+\]$", "", bit) for bit in core.ports} - {"clk"}):
        if name in declared:
            connections.append(f"    .{name}(core_{name})")
        else:
            connections.append(f"    .{name}('0)")
    text = "\n".join(lines) + "\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\n"
    text += f"  {args.patch_top} #(\n" + ",\n".join(f"    .{name}({value})" for name, value in sorted(parameters.items()))
    text += f"\n  ) u_core (\n" + ",\n".join(connections) + "\n  );\nendmodule\n"
    if not parameters:
        text = text.replace(" #(\n\n  )", "")
    path = os.path.join(args.workdir, f"patch_{label}_wrap.sv")
    with open(path, "w") as file:
        file.write(f"// Patch wrapper of {label}, written by scripts/eco_patch.py\n\n" + text)
    netlist = synthesize_patch(args, database, parameters, label, [path, args.patch_rtl], f"{args.patch_top}_wrap")
    return netlist, wrapper_inputs, wrapper_outputs


def synthesize_patch(args, database, parameters, label, sources=None, top=None):
    """Gate netlist of the patch module with the given parameters, from the flow's Liberty."""
    folder = os.path.join(args.workdir, "patch_liberty")
    os.makedirs(folder, exist_ok=True)
    libraries = []
    flop_library = None
    for path in args.liberty:
        name = os.path.basename(path)
        if "_LVT_SS_" not in name:
            continue
        target = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
        if not os.path.exists(target):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
        if "_SEQ_" in name:
            flop_library = target
        else:
            libraries.append(target)
    if flop_library is None or not libraries:
        fail("no LVT SS Liberty among the views for the patch's synthesis")
    output = os.path.join(args.workdir, f"patch_{label}.v")
    environment = dict(os.environ, TMPDIR="/tmp", PATCH_RTL=" ".join(sources or [args.patch_rtl]),
                       PATCH_TOP=top or args.patch_top,
                       PATCH_PARAMETERS="" if sources else " ".join(f"-G {name}={value}"
                                                                    for name, value in sorted(parameters.items())),
                       PATCH_LIBERTY=" ".join(libraries), PATCH_FLOP_LIBERTY=flop_library,
                       PATCH_DONT_USE=" ".join(args.dont_use), PATCH_OUT=output)
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(args.workdir, f"patch_{label}.log")
    with open(log, "w") as handle:
        run = subprocess.run(["yosys", "-c", args.synth_script], env=environment, stdout=handle,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(output):
        fail(f"synthesis of the patch module failed, see {log}")
    say(f"patch module for {label} synthesized with {parameters or 'its defaults'}")
    return Netlist(output, database, f"patch {label}")


if __name__ == "__main__":
    main()
