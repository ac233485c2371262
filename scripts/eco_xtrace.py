#!/usr/bin/env python3
# Four-state trace of chosen nets in the reset bench, on the database with an ECO plan applied
#
# Usage: eco_xtrace.py --dump DUMP --plan PLAN --nets NETS.txt --workdir DIR --out TRACE.txt
#
# The database with the plan applied is written as a gate netlist and run through the bench of
# scripts/x_after_reset.sh, with a probe that writes the value (0, 1, x or z) of each chosen net in
# the middle of every gpu_clk cycle and just before its rising edge. scripts/eco_remap.py reads the
# trace to keep every output of its mapping known wherever the copied gates are known in that bench.

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$")
PROBE_MODULE = "eco_xtrace_probe"


def fail(message):
    print(f"eco_xtrace: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"eco_xtrace: {message}", flush=True)


PORT_BITS = set()


def verilog_name(name):
    """A database name as a Verilog identifier, escaped where it must be, or a port's bus bit."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if name in PORT_BITS:
        return plain
    return plain if SIMPLE_NAME.match(plain) else f"\\{plain} "


def write_netlist(database, plan, path):
    """Write the database with the plan applied as a flat gate netlist, and return its net names."""
    masters, conns, port_net = eco_patch.apply_plan(database, plan, raw=True)
    PORT_BITS.update(port for port in database.ports if BUS_BIT.match(port))
    buses = {}
    singles = []
    supplies = {port for port, net in port_net.items() if database.net_type.get(net) in ("POWER", "GROUND")}
    for port, direction in sorted(database.ports.items()):
        if port in supplies:
            continue
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"port {port} is {direction}")
        match = BUS_BIT.match(port)
        if match:
            name, index = match.group(1), int(match.group(2))
            low, high, kind = buses.get(name, (index, index, direction))
            if kind != direction:
                fail(f"bus {name} has bits of both directions")
            buses[name] = (min(low, index), max(high, index), direction)
        else:
            singles.append((port, direction))
    nets = set()
    lines = []
    open_wires = []
    for inst in sorted(masters):
        master = masters[inst]
        pins = [(pin, net) for pin, net in sorted(conns[inst].items())
                if database.pins[master][pin][1] not in ("POWER", "GROUND")]
        signals = [pin for pin, (_, kind) in database.pins[master].items() if kind not in ("POWER", "GROUND")]
        if not signals:
            continue
        nets.update(net for _, net in pins)
        # A macro's bus pins are connected as one concatenation, its open bits to wires of their own
        groups = {}
        for pin, net in pins:
            match = BUS_BIT.match(pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = verilog_name(net)
            else:
                groups[pin] = verilog_name(net)
        for pin, (_, kind) in database.pins[master].items():
            match = BUS_BIT.match(pin)
            if match and kind not in ("POWER", "GROUND") and int(match.group(2)) not in groups.setdefault(match.group(1), {}):
                opened = f"eco_xtrace_open{len(open_wires)}"
                open_wires.append(opened)
                groups[match.group(1)][int(match.group(2))] = opened
        parts = []
        for pin in sorted(groups):
            value = groups[pin]
            if isinstance(value, dict):
                value = "{" + ", ".join(value[index] for index in sorted(value, reverse=True)) + "}"
            parts.append(f".{pin}({value})")
        connections = ", ".join(parts)
        lines.append(f"  {master} {verilog_name(inst)} ({connections});")
    port_names = [name for name, _ in singles] + sorted(buses)
    with open(path, "w") as file:
        file.write("// The routed database with the ECO plan applied, written by scripts/eco_xtrace.py\n")
        file.write(f"module trp ({', '.join(port_names)});\n")
        for name, direction in singles:
            file.write(f"  {direction.lower()} {name};\n")
        for name, (low, high, direction) in sorted(buses.items()):
            file.write(f"  {direction.lower()} [{high}:{low}] {name};\n")
        port_bits = set(database.ports) - supplies
        for net in sorted(nets - port_bits):
            file.write(f"  wire {verilog_name(net)};\n")
        for name in open_wires:
            file.write(f"  wire {name};\n")
        for port, net in sorted(port_net.items()):
            if net == port or database.net_type.get(net) in ("POWER", "GROUND"):
                continue
            if net not in nets:
                nets.add(net)
                file.write(f"  wire {verilog_name(net)};\n")
            if database.ports[port] == "INPUT":
                file.write(f"  assign {verilog_name(net)} = {port};\n")
            else:
                file.write(f"  assign {port} = {verilog_name(net)};\n")
        file.write("\n".join(lines) + "\nendmodule\n")
    say(f"netlist: {len(lines)} cells and {len(nets)} nets in {path}")
    return nets | (set(database.ports) - supplies)


def write_probe(nets, trace, path):
    """A second top module that writes the chosen nets of the bench's design."""
    signals = ", ".join(f"x_after_reset_tb.dut.{verilog_name(net)}" for net in nets)
    with open(path, "w") as file:
        file.write(f"""// Four-state probe, written by scripts/eco_xtrace.py
`timescale 1ps/1ps
module {PROBE_MODULE};
  integer file;
  initial file = $fopen("{trace}", "w");
  always @(negedge x_after_reset_tb.gpu_clk) begin
    $fdisplay(file, "%b", {{{signals}}});
    #499;
    $fdisplay(file, "%b", {{{signals}}});
    $fflush(file);
  end
endmodule
""")


def record(dump, plan, nets, workdir, out, database=None):
    """Run the bench on the plan and write the trace of the nets: a header line, then a line a sample."""
    os.makedirs(workdir, exist_ok=True)
    workdir = os.path.abspath(workdir)
    database = database or eco_patch.Database(dump)
    netlist = os.path.join(workdir, "xtrace_netlist.v")
    known = write_netlist(database, plan, netlist)
    missing = [net for net in nets if net not in known]
    if missing:
        fail(f"{len(missing)} nets to trace are not in the netlist, for example {', '.join(missing[:5])}")
    raw = os.path.join(workdir, "xtrace_raw.txt")
    probe = os.path.join(workdir, "xtrace_probe.sv")
    if os.path.exists(raw):
        os.remove(raw)
    write_probe(nets, raw, probe)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "x_after_reset.sh")
    environment = dict(os.environ, X_AFTER_RESET_PROBE=probe, X_AFTER_RESET_PROBE_TOP=PROBE_MODULE)
    run = subprocess.run(["bash", script, netlist, os.path.join(workdir, "bench")], capture_output=True,
                         text=True, env=environment, timeout=3600)
    with open(os.path.join(workdir, "xtrace_bench.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    if run.returncode != 0 or "x_after_reset: PASS" not in run.stdout:
        fail(f"the bench does not pass on the plan's netlist, see {workdir}/xtrace_bench.log")
    samples = []
    with open(raw) as file:
        for number, line in enumerate(file, 1):
            text = line.strip().lower()
            if len(text) != len(nets) or set(text) - set("01xz"):
                fail(f"trace line {number} is not {len(nets)} values")
            samples.append(text.replace("z", "x"))
    if not samples:
        fail("the bench wrote no sample")
    with open(out, "w") as file:
        file.write("# Four-state trace written by scripts/eco_xtrace.py: the nets, then a line a sample\n")
        file.write(" ".join(nets) + "\n")
        file.write("\n".join(samples) + "\n")
    say(f"trace: {len(samples)} samples of {len(nets)} nets in {out}")
    return nets, samples


def read_trace(path):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if not line.startswith("#")]
    if not lines:
        fail(f"{path} holds no nets")
    nets = lines[0].split(" ")
    samples = lines[1:]
    for number, text in enumerate(samples, 1):
        if len(text) != len(nets) or set(text) - set("01x"):
            fail(f"{path}: sample {number} is not {len(nets)} values")
    return nets, samples


def main():
    parser = argparse.ArgumentParser(description="Trace chosen nets in the reset bench on a plan.")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True, help="file with a net name a line")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.nets) as file:
        nets = [line.strip() for line in file if line.strip()]
    record(args.dump, args.plan, nets, args.workdir, args.out)


if __name__ == "__main__":
    main()
