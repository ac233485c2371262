# Routed wire comparison
#
# Usage: openroad -python -no_init -exit scripts/wire_compare.py FIRST.odb SECOND.odb
#          [--downsized NETS.txt] [--touched NETS.txt] [--rerouted NETS.txt] [--report TABLE.txt]

import sys

import odb


def read_wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    wires = {}
    entries = 0
    path_item = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        shapes = []
        entries += wire.length()

        # Collect segments and vias
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        while iterator.getNextPath(path_item):
            while iterator.getNextShape(shape_item):
                shape = shape_item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    kind = "via " + via.getName()
                else:
                    kind = "wire " + shape_item.layer.getName()
                shapes.append("%s %d %d %d %d" % (kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        # Collect patch rectangles
        # The path iterator skips RECT entries, and this OpenROAD's Python cannot return their
        # offsets, so a patch is named by its layer and the point it hangs from.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = (0, 0)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
            elif opcode == odb.dbWireDecoder.POINT:
                point = tuple(decoder.getPoint())
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = tuple(decoder.getPoint_ext()[:2])
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                if opcode == odb.dbWireDecoder.VIA:
                    via = decoder.getVia()
                else:
                    via = decoder.getTechVia()
                if layer == via.getBottomLayer().getName():
                    layer = via.getTopLayer().getName()
                else:
                    layer = via.getBottomLayer().getName()
            elif opcode == odb.dbWireDecoder.RECT:
                shapes.append("patch %s at %d %d" % (layer, point[0], point[1]))
        shapes.sort()
        wires[net.getName()] = shapes
    return wires, entries


def count(wires, prefix):
    return sum(1 for shapes in wires.values() for shape in shapes if shape.startswith(prefix))


arguments = sys.argv[1:]
first_path, second_path = arguments[:2]
reasons = {}
report_path = None
# Read the nets that the patch touched and that the route rounds took up again
for option, value in zip(arguments[2::2], arguments[3::2]):
    if option == "--downsized":
        with open(value) as file:
            for line in file:
                if line.strip():
                    reasons.setdefault(line.strip(), "a cell on it took a smaller size to make room for the patch")
    elif option == "--touched":
        with open(value) as file:
            for line in file:
                if line.strip():
                    reasons.setdefault(line.strip(), "its pins changed in the patch")
    elif option == "--rerouted":
        with open(value) as file:
            for line in file:
                if line.strip():
                    name, round_number = line.split("\t")
                    reasons.setdefault(name, "routed again in round %s to clear a router marker" % round_number.strip())
    elif option == "--report":
        report_path = value
    else:
        print("Wire compare: FAIL, unknown option %s" % option)
        sys.exit(2)
if len(arguments) % 2:
    print("Wire compare: FAIL, an option has no value")
    sys.exit(2)

tables = []
for path in (first_path, second_path):
    print("Wire compare: reading %s" % path, flush=True)
    wires, entries = read_wires(path)
    print("Wire compare: %d nets, %d wire entries, %d segments, %d vias, %d patches" % (len(wires), entries,
          count(wires, "wire"), count(wires, "via"), count(wires, "patch")), flush=True)
    tables.append(wires)
first, second = tables

# Compare net by net
rows = []
unexplained = 0
for name in sorted(set(first) | set(second)):
    first_shapes = first.get(name, [])
    second_shapes = second.get(name, [])
    if first_shapes == second_shapes:
        continue
    if name not in first:
        reason = "new net"
    elif name not in second:
        reason = "no wire left, its loads moved to the patch or the net removed"
    elif name in reasons:
        reason = reasons[name]
    else:
        reason = "no reason known"
        unexplained += 1
    lost = len(set(first_shapes) - set(second_shapes))
    added = len(set(second_shapes) - set(first_shapes))
    rows.append((name, lost, added, reason))
    if reason == "no reason known" and unexplained <= 10:
        print("Wire compare: %s differs with no reason known, %d entries only in the first, %d only in the second" % (
              name, lost, added))

# Write the table of differing nets
if report_path:
    with open(report_path, "w") as file:
        file.write("# Nets whose wires differ, written by scripts/wire_compare.py\n")
        file.write("# net\tentries only in %s\tentries only in %s\treason\n" % (first_path, second_path))
        for row in rows:
            file.write("%s\t%d\t%d\t%s\n" % row)
kinds = {}
for row in rows:
    kinds[row[3].split(" in round")[0]] = kinds.get(row[3].split(" in round")[0], 0) + 1
for kind, number in sorted(kinds.items()):
    print("Wire compare: %d nets differ, %s" % (number, kind))
print("Wire compare: %d of %d nets differ, %d of them with no reason known" % (len(rows),
      len(set(first) | set(second)), unexplained))
if reasons:
    sys.exit(1 if unexplained else 0)
sys.exit(1 if rows else 0)
