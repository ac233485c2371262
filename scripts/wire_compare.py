# Routed wire comparison
#
# Usage: openroad -python -no_init -exit scripts/wire_compare.py FIRST.odb SECOND.odb
#          [--downsized NETS.txt] [--touched NETS.txt] [--rerouted NETS.txt] [--repaired NETS.txt]
#          [--report TABLE.txt]

import re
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
    cells = {}
    for inst in block.getInsts():
        if not inst.getMaster().isFiller():
            box = inst.getBBox()
            cells[inst.getName()] = (inst.getMaster().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return wires, entries, cells


# The distance from a point to the nearest cell of a list, in database units
def nearest(point, boxes):
    x, y = point
    return min((max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) for x0, y0, x1, y1 in boxes), default=None)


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
    elif option == "--repaired":
        with open(value) as file:
            for line in file:
                if line.strip():
                    reasons.setdefault(line.strip(), "routed again by the post-route repair")
    elif option == "--report":
        report_path = value
    else:
        print("Wire compare: FAIL, unknown option %s" % option)
        sys.exit(2)
if len(arguments) % 2:
    print("Wire compare: FAIL, an option has no value")
    sys.exit(2)

tables = []
instances = []
for path in (first_path, second_path):
    print("Wire compare: reading %s" % path, flush=True)
    wires, entries, cells = read_wires(path)
    print("Wire compare: %d nets, %d wire entries, %d segments, %d vias, %d patches" % (len(wires), entries,
          count(wires, "wire"), count(wires, "via"), count(wires, "patch")), flush=True)
    tables.append(wires)
    instances.append(cells)
first, second = tables

# The cells that the ECO added or gave another size
# The detailed router adds patch rectangles (minimum area and end of line) to wires in the windows
# where it routes. A net that kept every entry and gained only such rectangles, each within
# PATCH_REACH of a changed cell, is put down to that. In r33 the five such nets lay 1.4 to 6.2 um
# from a downsized cell.
PATCH_REACH = 10000
# A swap to a twin of another threshold voltage keeps the footprint and comes after the route, so it
# does not count.
def footprint(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


changed_boxes = [box[1:] for name, box in instances[1].items()
                 if name not in instances[0] or footprint(instances[0][name][0]) != footprint(box[0])]
print("Wire compare: %d cells added or given another size" % len(changed_boxes))

# The bounds of a shape, from its description
def shape_box(shape):
    fields = shape.split()
    if fields[0] == "patch":
        x, y = int(fields[-2]), int(fields[-1])
        return x, y, x, y
    return tuple(int(value) for value in fields[-4:])


# A net that kept every entry and gained only patch rectangles further from a changed cell than
# PATCH_REACH can have gained them beside a new wire of another net that the ECO routed, since the
# router adds end-of-line and minimum-area patches in the windows where it routes. Each patch must
# then lie within WIRE_REACH of a shape that a net with a known reason gained. In r45 three such
# nets had their one patch 0.03 to 0.19 um from such a wire and 11 to 17 um from a changed cell.
WIRE_REACH = 1000
GRID = 5000

# Compare net by net
rows = []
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
    lost = len(set(first_shapes) - set(second_shapes))
    added_shapes = set(second_shapes) - set(first_shapes)
    added = len(added_shapes)
    if reason == "no reason known" and lost == 0 and added_shapes \
            and all(shape.startswith("patch ") for shape in added_shapes):
        distances = [nearest(tuple(int(value) for value in shape.split()[-2:]), changed_boxes)
                     for shape in added_shapes]
        if all(distance is not None and distance <= PATCH_REACH for distance in distances):
            reason = "kept wire with patch rectangles only, which the detailed router added %.1f um from a changed cell" % (
                max(distances) / 1000.0)
    rows.append([name, lost, added, reason, added_shapes])

# Index the shapes that the nets with a known reason gained, by grid square
new_shapes = {}
for name, lost, added, reason, added_shapes in rows:
    if reason == "no reason known":
        continue
    for shape in added_shapes:
        x0, y0, x1, y1 = shape_box(shape)
        for gx in range(x0 // GRID, x1 // GRID + 1):
            for gy in range(y0 // GRID, y1 // GRID + 1):
                new_shapes.setdefault((gx, gy), []).append((x0, y0, x1, y1, name))


def nearest_new_wire(x, y, own):
    best = None
    for gx in range((x - WIRE_REACH) // GRID, (x + WIRE_REACH) // GRID + 1):
        for gy in range((y - WIRE_REACH) // GRID, (y + WIRE_REACH) // GRID + 1):
            for x0, y0, x1, y1, name in new_shapes.get((gx, gy), []):
                if name == own:
                    continue
                distance = max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1)
                if best is None or distance < best[0]:
                    best = (distance, name)
    return best


unexplained = 0
for row in rows:
    name, lost, added, reason, added_shapes = row
    if reason == "no reason known" and lost == 0 and added_shapes \
            and all(shape.startswith("patch ") for shape in added_shapes):
        found = [nearest_new_wire(*shape_box(shape)[:2], name) for shape in added_shapes]
        if all(item is not None and item[0] <= WIRE_REACH for item in found):
            farthest = max(found)
            reason = "kept wire with patch rectangles only, which the detailed router added %.2f um from a new wire of %s" % (
                farthest[0] / 1000.0, farthest[1])
            row[3] = reason
    if reason == "no reason known":
        unexplained += 1
        if unexplained <= 10:
            print("Wire compare: %s differs with no reason known, %d entries only in the first, %d only in the second" % (
                  name, lost, added))
rows = [tuple(row[:4]) for row in rows]

# Write the table of differing nets
if report_path:
    with open(report_path, "w") as file:
        file.write("# Nets whose wires differ, written by scripts/wire_compare.py\n")
        file.write("# net\tentries only in %s\tentries only in %s\treason\n" % (first_path, second_path))
        for row in rows:
            file.write("%s\t%d\t%d\t%s\n" % row)
kinds = {}
for row in rows:
    kind = row[3].split(" in round")[0].split(", which the detailed router")[0]
    if "from a new wire of" in row[3]:
        kind += ", beside a new wire of a net routed again"
    kinds[kind] = kinds.get(kind, 0) + 1
for kind, number in sorted(kinds.items()):
    print("Wire compare: %d nets differ, %s" % (number, kind))
print("Wire compare: %d of %d nets differ, %d of them with no reason known" % (len(rows),
      len(set(first) | set(second)), unexplained))
if reasons:
    sys.exit(1 if unexplained else 0)
sys.exit(1 if rows else 0)
