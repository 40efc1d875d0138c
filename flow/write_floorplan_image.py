import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, in legend order
UNITS = [
    ("u_dispatch", 0x1F77B4),
    ("u_fast_picker", 0xFF7F0E),
    ("u_slow_queue", 0x2CA02C),
    ("u_tracker", 0xD62728),
    ("u_trainer", 0x9467BD),
    ("u_regs", 0x8C564B),
    ("u_mbist", 0xE377C2),
    ("u_clocks", 0x000000),
    ("g_table", 0x393B79),
    ("g_payload", 0x17BECF),
    ("steering", 0xFFD700),
]
OTHER_COLOR = 0xA0A0A0
FILL_COLOR = 0xEBEBEB
STRAP_COLOR = 0xD8D8F4
TEXT_COLOR = 0x000000

# Pin groups by port name, first match wins
PIN_GROUPS = [
    ("register port", r"reg_\w+"),
    ("dispatch, flush", r"(disp|flush)_\w+"),
    ("issue, L1D", r"(iss|l1d)_\w+"),
    ("clk, rst, test", r"\w+"),
]

FONT = db.TextGenerator.default_generator()


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                outputs[macro].add(pin)
    return sizes, outputs


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def read_def(path):
    text = open(path).read()
    scale = 1.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) * scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    components = []
    pattern = r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS"), re.M):
        components.append((name, master, int(x) * scale, int(y) * scale, orient))

    pins = []
    for entry in section(text, "PINS").split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        x, y = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry).groups()
        pins.append((entry.split()[0], int(x) * scale, int(y) * scale))

    # M8 and M9 straps as end points
    straps = []
    pattern = r"M[89] \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for x1, y1, x2, y2 in re.findall(pattern, section(text, "SPECIALNETS")):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append([db.DPoint(int(x) * scale, int(y) * scale) for x, y in ((x1, y1), (x2, y2))])

    nets = []
    for entry in section(text, "NETS").split("\n    - ")[1:]:
        head = entry.split(" + ")[0]
        nets.append((head.split()[0], re.findall(r"\( (\S+) (\S+) \)", head)))
    if not (components and pins and straps and nets):
        sys.exit("%s: components, pins, M8/M9 straps or nets missing" % path)
    return die, components, pins, straps, nets


def infer_units(components, nets, outputs):
    """Unit of every logic cell. The netlist is flat, so only flops, gates and
    macros keep their instance names, and the driver of a net that keeps a
    unit's name lies in that unit. The steering logic has no flops, and its
    output nets carry the top-level names. Every other cell takes the unit
    most of its neighbours already have, spreading out from the known cells
    over nets of low fanout."""
    master_of = {name: master for name, master, *_ in components}
    unit = {}
    for name in master_of:
        prefix = re.match(r"\w*", name).group(0)
        if prefix in dict(UNITS):
            unit[name] = prefix

    neighbours = collections.defaultdict(list)
    for net, pins in nets:
        owner = re.match(r"\w*", net).group(0)
        if re.match(r"(table_field|steer_confident)\\\[", net):
            owner = "steering"
        if owner in dict(UNITS):
            for cell, pin in pins:
                if pin in outputs.get(master_of.get(cell), ()):
                    unit.setdefault(cell, owner)
        cells = [cell for cell, pin in pins if cell != "PIN"]
        if len(cells) <= 16:
            for cell in cells:
                neighbours[cell].extend(cells)

    frontier = list(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in unit:
                    votes[other][unit[cell]] += 1
        for cell, count in votes.items():
            unit[cell] = count.most_common(1)[0][0]
        frontier = list(votes)
    return unit


# Text as polygons, centred on (x, y) or left-aligned at x
def text_region(text, x, y, height, align="center", angle=0):
    region = FONT.text(text, 0.001, height / 0.7)
    box = region.bbox()
    dx = -box.left if align == "left" else -box.center().x
    region.move(dx, -box.center().y)
    return region.transformed(db.ICplxTrans(1, angle, False, int(x * 1000), int(y * 1000)))


def main():
    def_path, png_path = sys.argv[1:3]
    sizes, outputs = read_lefs(sys.argv[3:])
    die, components, pins, straps, nets = read_def(def_path)
    unit = infer_units(components, nets, outputs)
    width, height = die[2] - die[0], die[3] - die[1]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = [("fill", FILL_COLOR, True), ("other", OTHER_COLOR, True)]
    styles += [(name, color, True) for name, color in UNITS]
    styles += [("strap", STRAP_COLOR, True), ("macro", 0xFFFFFF, True), ("outline", 0x000000, False),
               ("label_box", 0xFFFFFF, True), ("text", TEXT_COLOR, True)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}

    def add(key, shape):
        top.shapes(layers[key]).insert(shape)

    # CELLS AND MACROS
    macros = []
    for name, master, x, y, orient in components:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.DBox(x, y, x + cell_width, y + cell_height)
        if master.startswith("fakeregfile"):
            macros.append((name, box))
        elif re.match(r"(FILLER|TAPCELL|DECAP)", master):
            add("fill", box)
        elif re.fullmatch(r"_\d+_", name) or re.match(r"\w*", name).group(0) in dict(UNITS):
            add(unit.get(name, "other"), box)
        else:
            add("other", box)
    if len(macros) != 12:
        sys.exit("%s: %d macros, expected 12" % (def_path, len(macros)))

    # Straps are drawn as thin centre lines, so the cells stay readable
    for points in straps:
        add("strap", db.DPath(points, 0.12))

    for name, box in macros:
        add("macro", box)
        add("outline", box)
        found = re.match(r"g_(table|payload)\\\[(\d+)\\\]", name)
        label = "%s %s" % found.groups()
        below = found.group(1) == "payload"
        y = box.bottom - 2.4 if below else box.top + 2.4
        text = text_region(label, box.center().x, y, 2.6)
        add("label_box", text.bbox().enlarged(600, 500))
        top.shapes(layers["text"]).insert(text)
    add("outline", db.DBox(*die))

    # PINS
    spans = {}
    for name, x, y in pins:
        edge = min([(x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north")])[1]
        if edge in ("north", "south"):
            outer = die[3] + 2 if edge == "north" else die[1] - 2
            add("text", db.DBox(x - 0.1, min(y, outer), x + 0.1, max(y, outer)))
            along = x
        else:
            outer = die[0] - 2 if edge == "west" else die[2] + 2
            add("text", db.DBox(min(x, outer), y - 0.1, max(x, outer), y + 0.1))
            along = y
        group = next(label for label, pattern in PIN_GROUPS if re.fullmatch(pattern, re.sub(r"\[.*", "", name)))
        low, high = spans.get((group, edge), (along, along))
        spans[(group, edge)] = (min(low, along), max(high, along))
    for (group, edge), (low, high) in spans.items():
        middle = (low + high) / 2
        if edge == "north":
            text = text_region(group, middle, die[3] + 4.5, 3.2)
        elif edge == "south":
            text = text_region(group, middle, die[1] - 4.5, 3.2)
        elif edge == "west":
            text = text_region(group, die[0] - 4.5, middle, 3.2, angle=90)
        else:
            text = text_region(group, die[2] + 4.5, middle, 3.2, angle=90)
        top.shapes(layers["text"]).insert(text)

    # LEGEND
    entries = [(name, name) for name, _ in UNITS]
    entries += [("other", "clock tree, buffers, other"), ("fill", "fill and taps"),
                ("strap", "M8/M9 straps")]
    columns = 4
    column_width = width / columns
    for index, (key, label) in enumerate(entries):
        x = die[0] + (index % columns) * column_width
        y = die[1] - 12 - (index // columns) * 5.5
        if key == "strap":
            add(key, db.DPath([db.DPoint(x, y), db.DPoint(x + 3.5, y)], 0.8))
        else:
            add(key, db.DBox(x, y - 1.5, x + 3.5, y + 1.5))
        top.shapes(layers["text"]).insert(text_region(label, x + 5, y, 3.0, align="left"))

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "floorplan"
    for number, (name, color, filled) in enumerate(styles, 1):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (number, index + 1)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if filled else 1
        props.width = 2 if name == "outline" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    frame = top.dbbox().enlarged(2, 2)
    image_width = 1000
    image_height = int(image_width * frame.height() / frame.width())
    view.save_image_with_options(png_path, image_width, image_height, 0, 3, 0, frame, False)
    counts = collections.Counter(unit.get(name, "other") for name, master, *_ in components
                                 if re.fullmatch(r"_\d+_", name))
    print("wrote %s (%d x %d px), inferred units of unnamed cells: %s"
          % (png_path, image_width, image_height, dict(counts)))


if __name__ == "__main__":
    main()
