#!/usr/bin/env python3
# Hold view at FF

import re
import sys
from pathlib import Path

OUTPUT_TABLES = {"cell_rise": "min_rise", "cell_fall": "min_fall",
                 "rise_transition": "min_rise_slew", "fall_transition": "min_fall_slew"}
HOLD_TABLES = {"rise_constraint": "hold_rise", "fall_constraint": "hold_fall"}
REPORTED = ["warp0_valid", "warp1_valid", "xfer0_ready", "xfer1_ready", "xfer0_pass_ack", "xfer1_pass_ack",
            "warp0_data[0]", "warp0_data[128]", "warp1_data[164]"]


class Failure(Exception):
    pass


def say(text):
    print(f"min_view: {text}", flush=True)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def table_loads(text):
    # Collect every load of the view, because a table can carry its own index
    found = re.findall(r"index_1\(\"([^\"]*)\"\)", text)
    if not found:
        raise Failure("no load index")
    return sorted({value for index in found for value in numbers(index)})


def read_flat(path):
    inputs = {}
    outputs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "input" and len(fields) == 4 and fields[2] in ("clock", "constant"):
            inputs[fields[1]] = {"hold_rise": None, "hold_fall": None, "skipped": fields[2]}
            continue
        value = [None if field == "-" else float(field) for field in fields[2:]]
        if fields[0] == "input" and len(fields) == 4:
            inputs[fields[1]] = dict(zip(["hold_rise", "hold_fall"], value))
        elif fields[0] == "output" and len(fields) == 9:
            names = ["min_rise", "max_rise", "min_fall", "max_fall", "min_rise_slew", "min_fall_slew"]
            outputs.setdefault(fields[1], {})[value[0]] = dict(zip(names, value[1:]))
        else:
            raise Failure(f"{path.name} line {number}: unparsed '{line}'")
    if not inputs or not outputs:
        raise Failure(f"{path.name}: {len(inputs)} inputs and {len(outputs)} outputs")
    return inputs, outputs


def flat_value(flat, pin, key, load=None):
    inputs, outputs = flat
    if load is None:
        value = inputs.get(pin, {}).get(key)
    else:
        matches = [entry for point, entry in outputs.get(pin, {}).items() if abs(point - load) < 1e-4]
        value = matches[0].get(key) if matches else None
    if value is None:
        raise Failure(f"no flat {key} for {pin}" + ("" if load is None else f" at {load} fF"))
    return value


def rewrite(text, flat, name):
    lines = text.splitlines()
    result = []
    pin = None
    kind = None
    table = None
    counts = {"output tables": 0, "hold tables": 0}
    index = None
    for line in lines:
        stripped = line.strip()
        if match := re.match(r"library\s*\((\S+)\)\s*\{", stripped):
            line = line.replace(match.group(1), name)
        elif match := re.match(r"pin\(\"([^\"]+)\"\)\s*\{", stripped):
            pin = match.group(1)
        elif stripped.startswith("timing()"):
            kind = None
        elif match := re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\((\w+)\)\s*\{", stripped):
            table = match.group(1)
            index = None
        elif match := re.match(r"index_1\(\"([^\"]*)\"\)", stripped):
            index = numbers(match.group(1))
        elif stripped.startswith("values("):
            indent = line[:len(line) - len(line.lstrip())]
            if kind in ("rising_edge", "falling_edge") and table in OUTPUT_TABLES:
                if index is None:
                    raise Failure(f"{pin} {table} has no load index")
                values = [flat_value(flat, pin, OUTPUT_TABLES[table], load) for load in index]
                line = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
                counts["output tables"] += 1
            elif kind in ("hold_rising", "hold_falling") and table in HOLD_TABLES:
                if index is not None:
                    raise Failure(f"{pin} {table} is a table, the flat figure is one value")
                line = indent + f'values("{flat_value(flat, pin, HOLD_TABLES[table]):.5f}");'
                counts["hold tables"] += 1
        result.append(line)
    if not counts["output tables"] or not counts["hold tables"]:
        raise Failure(f"nothing replaced ({counts})")
    return "\n".join(result) + "\n", counts


def view_figures(text):
    # Read each pin's clock-to-output tables and hold values
    figures = {}
    pin = kind = table = index = None
    for line in text.splitlines():
        stripped = line.strip()
        if match := re.match(r"pin\(\"([^\"]+)\"\)\s*\{", stripped):
            pin = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\((\w+)\)\s*\{", stripped):
            table = match.group(1)
            index = None
        elif match := re.match(r"index_1\(\"([^\"]*)\"\)", stripped):
            index = numbers(match.group(1))
        elif match := re.match(r"values\(\"([^\"]*)\"\)", stripped):
            figures[(pin, kind, table)] = (index, numbers(match.group(1)))
    return figures


def at_load(index, values, load):
    # Extrapolate beyond the table from its end segment, as the timer does
    if index is None:
        return values[0]
    number = 0
    while number < len(index) - 2 and load > index[number + 1]:
        number += 1
    part = (load - index[number]) / (index[number + 1] - index[number])
    return values[number] + part * (values[number + 1] - values[number])


def compare(view, flat, load):
    # Print the view against flat timing at the SDC's load
    inputs, outputs = flat
    say(f"clock-to-output at {load} fF, FF view (latest) against flat latest and earliest, ps")
    say(f"{'port':18} {'edge':5} {'view':>8} {'flat max':>9} {'flat min':>9} {'view-max':>9} {'view-min':>9}")
    worst = {}
    for (pin, kind, table), (index, values) in sorted(view.items()):
        if kind not in ("rising_edge", "falling_edge") or table not in ("cell_rise", "cell_fall"):
            continue
        edge = table[5:]
        model = at_load(index, values, load)
        latest = flat_value(flat, pin, f"max_{edge}", load)
        earliest = flat_value(flat, pin, f"min_{edge}", load)
        group = re.sub(r"\[\d+\]$", "", pin)
        gap = model - earliest
        if group not in worst or gap > worst[group][0]:
            worst[group] = (gap, pin, edge, model, latest, earliest)
        if pin in REPORTED:
            say(f"{pin:18} {edge:5} {model:8.1f} {latest:9.1f} {earliest:9.1f} {model - latest:9.1f} {gap:9.1f}")
    for group, (gap, pin, edge, model, latest, earliest) in sorted(worst.items()):
        say(f"largest view-min in {group}: {pin} {edge} {model:.1f} against {earliest:.1f} ({gap:.1f})")

    say("hold requirement at the inputs, FF view against flat, ps")
    differences = []
    for (pin, kind, table), (index, values) in sorted(view.items()):
        if kind not in ("hold_rising", "hold_falling") or table not in HOLD_TABLES:
            continue
        flat_hold = flat_value(flat, pin, HOLD_TABLES[table])
        differences.append((values[0] - flat_hold, pin, table, values[0], flat_hold))
    differences.sort()
    for difference, pin, table, model, flat_hold in differences[:3] + differences[-3:]:
        say(f"{pin:18} {table:16} view {model:8.1f} flat {flat_hold:8.1f} view-flat {difference:6.1f}")
    missing = sorted(pin for pin, entry in inputs.items()
                     if entry["hold_rise"] is not None and not any(key[0] == pin and key[1].startswith("hold")
                                                                   for key in view))
    skipped = sorted(f"{pin} ({entry['skipped']})" for pin, entry in inputs.items() if "skipped" in entry)
    say(f"inputs without a hold figure: {', '.join(skipped)}")
    say(f"{len(differences)} hold values, view-flat from {differences[0][0]:.1f} to {differences[-1][0]:.1f}; "
        f"{len(missing)} inputs with a flat hold check and no hold arc in the view" +
        (f", first {', '.join(missing[:3])}" if missing else ""))
    return missing


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "loads":
        print(" ".join(str(load) for load in table_loads(Path(sys.argv[2]).read_text())))
        return 0
    if len(sys.argv) != 6 or sys.argv[1] != "write":
        print("min_view: FAIL usage: min_view.py loads FF_LIB | write FF_LIB FLAT MIN_LIB COMPARE_LOAD")
        return 1
    source, flat_path, target, load = Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), float(sys.argv[5])
    try:
        text = source.read_text()
        flat = read_flat(flat_path)
        say(f"{flat_path.name}: {len(flat[0])} inputs, {len(flat[1])} outputs")
        missing = compare(view_figures(text), flat, load)
        if missing:
            raise Failure(f"{len(missing)} inputs have a hold check in flat timing and none in {source.name}")
        name = target.name.removesuffix(".lib")
        written, counts = rewrite(text, flat, name)
        header = (f"/* {name}: hold view, written by scripts/min_view.py from {source.name} and {flat_path.name} */\n"
                  f"/* Clock-to-output tables and hold values are the earliest flat figures; the rest is {source.name}. */\n")
        target.write_text(header + written)
        say(f"{target.name}: {counts['output tables']} clock-to-output and transition tables, "
            f"{counts['hold tables']} hold values")
    except Failure as failure:
        print(f"min_view: FAIL {failure}")
        return 1
    except Exception as error:
        print(f"min_view: FAIL {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
