# Layout picture

import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH = 1500
TEXT_HEIGHT = 4.0
TICK_LENGTH = 3.0
MAX_FANOUT = 16

UNITS = [
    ("xfer", "transfer", 0xE69F00),
    ("tag_buffer", "tag buffer", 0x56B4E9),
    ("scanner", "scanner", 0x009E73),
    ("bin_table", "bin table", 0x0B3C8C),
    ("warp_queue", "warp queue", 0xD55E00),
    ("ring", "ring node, counters", 0xCC79A7),
    ("clock", "clock tree", 0xF0E442),
    ("buffer", "repair, hold, port buffers", 0x9A9A9A),
    ("unassigned", "no unit found", 0x303030),
]
COLOUR = {unit: colour for unit, _, colour in UNITS}
PIN_COLOUR = {
    "xfer0": COLOUR["xfer"], "xfer1": COLOUR["xfer"],
    "warp0": COLOUR["warp_queue"], "warp1": COLOUR["warp_queue"],
    "ring": COLOUR["ring"], "clock": COLOUR["clock"],
    "reset": 0x303030, "scan": 0x303030, "other": 0x303030,
}
FIELDS = {"die": 5, "cell": 7, "macro": 8, "net": 3, "pin": 7}
MACRO_UNIT = {"fakeram_256x64": "tag_buffer", "fakeram7_64x256": "warp_queue"}


def fail(message):
    print(f"layout_picture: FAIL, {message}")
    sys.exit(1)


def read_dump(path):
    die = None
    cells, macros, nets, pins = {}, [], [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if not fields or fields[0] not in FIELDS or len(fields) < FIELDS[fields[0]]:
                raise ValueError
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif fields[0] == "cell":
                cells[int(fields[1])] = [fields[2], db.DBox(*map(float, fields[3:7]))]
            elif fields[0] == "macro":
                macros.append((int(fields[1]), fields[3], fields[2], db.DBox(*map(float, fields[4:8]))))
            elif fields[0] == "net":
                nets.append([int(field) for field in fields[1:]])
            else:
                pins.append((fields[1], db.DBox(*map(float, fields[3:7]))))
        except (ValueError, IndexError, TypeError):
            fail(f"{path}:{number}: cannot parse '{line}'")
    if die is None or die.empty() or not cells or not pins:
        fail(f"{path} has no die, cells or pins")
    return die, cells, macros, nets, pins


def macro_unit(name, master):
    pipe = "1" if name.startswith("u_pipe1.") else "0"
    return MACRO_UNIT.get(master, "unassigned") + pipe


def resolve_units(cells, macros, nets):
    """Give flattened logic and buffers the unit of their neighbours.

    Synthesis flattens the design, so most logic cells have bare names (_123_) and no unit prefix.
    """
    # Collect the seeds
    label = {}
    for id, (unit, _) in cells.items():
        if unit not in ("flat", "buffer", "clock"):
            label[id] = unit
    for id, name, master, _ in macros:
        label[id] = macro_unit(name, master)

    # Link the open cells through nets of low fanout
    # High-fanout nets (resets, scan enable, selects) cross units, so they give no vote.
    open_cells = {id for id, (unit, _) in cells.items() if unit in ("flat", "buffer")}
    links = defaultdict(list)
    for net in nets:
        if len(net) <= MAX_FANOUT:
            for id in net:
                if id in open_cells:
                    links[id].append(net)

    # Take the unit with most votes, one net step a round
    rounds = 0
    while open_cells:
        found = {}
        for id in open_cells:
            votes = defaultdict(float)
            for net in links[id]:
                for other in net:
                    if other != id and other in label:
                        votes[label[other]] += 1.0 / (len(net) - 1)
            if votes:
                found[id] = max(sorted(votes), key=votes.get)
        if not found:
            break
        label.update(found)
        open_cells -= found.keys()
        rounds += 1
    left = sum(1 for id in open_cells if cells[id][0] == "flat")
    print(f"layout_picture: units spread over {rounds} net steps, {left} logic cells without a unit")

    # Keep the pipe out of the colour
    units = {}
    for id, (unit, _) in cells.items():
        if unit in ("buffer", "clock"):
            units[id] = unit
        elif id in label:
            units[id] = label[id].rstrip("01")
        else:
            units[id] = "unassigned"
    return units


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = {}
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        if name not in self.layers:
            index = len(self.layers) + 1
            self.layers[name] = self.layout.layer(index, 0)
            self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return self.layers[name]

    def box(self, name, box):
        self.top.shapes(self.layers[name]).insert(box)

    def text(self, string, x, y, height=TEXT_HEIGHT, align="left"):
        region = self.font.text(string.upper(), self.layout.dbu, height / self.font.dheight())
        width = region.bbox().width() * self.layout.dbu
        shift = {"left": 0.0, "center": width / 2, "right": width}[align]
        self.layer("text", 0x000000)
        self.top.shapes(self.layers["text"]).insert(
            region.moved(round((x - shift) / self.layout.dbu), round(y / self.layout.dbu)))
        return width

    def save(self, path, frame):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        view.clear_layers()
        for index, fill, frame_colour, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = fill
            node.frame_color = frame_colour
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        height = round(WIDTH * frame.height() / frame.width())
        view.save_image_with_options(path, WIDTH, height, 0, 2, 0, frame, False)
        return height


def pin_tick(die, box):
    """Draw a pin as a tick outward from its die edge."""
    x, y = box.center().x, box.center().y
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        return db.DBox(die.left - TICK_LENGTH, box.bottom, die.left, box.top)
    if edge == "east":
        return db.DBox(die.right, box.bottom, die.right + TICK_LENGTH, box.top)
    if edge == "south":
        return db.DBox(box.left, die.bottom - TICK_LENGTH, box.right, die.bottom)
    return db.DBox(box.left, die.top, box.right, die.top + TICK_LENGTH)


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py DUMP PNG")
    dump, png = sys.argv[1:]
    die, cells, macros, nets, pins = read_dump(dump)
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins")
    units = resolve_units(cells, macros, nets)
    picture = Picture()

    # Draw the cells by unit
    for unit, _, colour in UNITS:
        picture.layer(unit, colour)
    counts = defaultdict(int)
    for id, (_, box) in cells.items():
        picture.box(units[id], box)
        counts[units[id]] += 1
    for unit, _, _ in UNITS:
        print(f"layout_picture: {counts[unit]:6d} cells in {unit}")

    # Draw the macros hatched in their unit's colour
    for unit in MACRO_UNIT.values():
        picture.layer(f"macro {unit}", COLOUR[unit], 0x000000, 5)
    for id, name, master, box in macros:
        unit = macro_unit(name, master).rstrip("01")
        picture.layer(f"macro {unit}", COLOUR[unit], 0x000000, 5)
        picture.box(f"macro {unit}", box)

    # Draw the die outline
    picture.layer("die", 0x000000, 0x000000, 1, 2)
    picture.box("die", die)

    # Draw the pins as ticks and label each group beside its span
    spans = {}
    for group, box in pins:
        tick = pin_tick(die, box)
        picture.layer(f"pin {group}", PIN_COLOUR.get(group, 0x303030))
        picture.box(f"pin {group}", tick)
        spans[group] = spans[group] + tick if group in spans else tick
    if "other" in spans:
        print("layout_picture: some pins are in no group and are drawn in grey")
    gap = TICK_LENGTH + 1.5
    for group in ("xfer0", "xfer1"):
        if group in spans:
            span = spans[group]
            picture.text(group, die.left - gap, span.center().y - TEXT_HEIGHT / 2, align="right")
    for group in ("warp0", "warp1"):
        if group in spans:
            span = spans[group]
            picture.text(group, die.right + gap, span.center().y - TEXT_HEIGHT / 2)
    south = [spans[group] for group in ("clock", "reset", "scan") if group in spans]
    below = die.bottom - gap - TEXT_HEIGHT
    if south:
        left = min(span.left for span in south)
        picture.text("clocks, resets, scan", left, below)
    if "ring" in spans:
        picture.text("ring", spans["ring"].center().x, below, align="center")

    # Name the pipes
    picture.text("pipe 0", die.center().x, die.top + 2.0, TEXT_HEIGHT * 1.5, "center")
    picture.text("pipe 1", die.center().x, below - 2.0, TEXT_HEIGHT * 1.5, "center")

    # Draw the legend in three columns under the die
    row = TEXT_HEIGHT * 1.8
    top = below - 8.0
    entries = [(unit, text) for unit, text, _ in UNITS if counts[unit] or unit != "unassigned"]
    entries += [("macro tag_buffer", "tag-buffer macros"), ("macro warp_queue", "warp-queue macros")]
    x = die.left - 20.0
    for column in range(3):
        widest = 0.0
        for number in range(column, len(entries), 3):
            layer, text = entries[number]
            y = top - (number // 3 + 1) * row
            picture.box(layer, db.DBox(x, y, x + TEXT_HEIGHT * 1.6, y + TEXT_HEIGHT))
            widest = max(widest, picture.text(text, x + TEXT_HEIGHT * 2.2, y))
        x += TEXT_HEIGHT * 2.2 + widest + 12.0
    bottom = top - ((len(entries) + 2) // 3) * row - 4.0

    # Frame the die, labels and legend
    frame = db.DBox(die.left - 22.0, bottom, die.right + 22.0, die.top + 2.0 + TEXT_HEIGHT * 1.5 + 3.0)
    height = picture.save(png, frame)
    print(f"layout_picture: wrote {png}, {WIDTH} x {height} px")


if __name__ == "__main__":
    main()
