# Routed wire comparison
#
# Usage: openroad -python -no_init -exit scripts/wire_compare.py FIRST.odb SECOND.odb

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


first_path, second_path = sys.argv[1:3]
tables = []
for path in (first_path, second_path):
    print("Wire compare: reading %s" % path, flush=True)
    wires, entries = read_wires(path)
    print("Wire compare: %d nets, %d wire entries, %d segments, %d vias, %d patches" % (len(wires), entries,
          count(wires, "wire"), count(wires, "via"), count(wires, "patch")), flush=True)
    tables.append(wires)
first, second = tables

# Compare net by net
differing = 0
for name in sorted(set(first) | set(second)):
    first_shapes = first.get(name, [])
    second_shapes = second.get(name, [])
    if first_shapes == second_shapes:
        continue
    differing += 1
    if differing <= 10:
        lost = sorted(set(first_shapes) - set(second_shapes))
        added = sorted(set(second_shapes) - set(first_shapes))
        print("Wire compare: %s differs, %d entries only in the first, %d only in the second%s" % (name,
              len(lost), len(added), (", first lost: " + lost[0]) if lost else ""))
print("Wire compare: %d of %d nets differ" % (differing, len(set(first) | set(second))))
sys.exit(1 if differing else 0)
