import math
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PIN_LINE = re.compile(r"^([^,]+),([^,]+),([^,]+),(-?\d+(?:\.\d*)?),(-?\d+(?:\.\d*)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)$")
DIE_LINE = re.compile(r"^die (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
MACRO_LINE = re.compile(r"^macro (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")

BIN = 1.0     # um
LEVELS = 32
RAMP = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]
MACRO_FILL = 0xD8D8D8
INK = 0x000000


def fail(message):
    print("write_ir_map: " + message, file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != HEADER:
        fail("%s does not start with the header %s" % (path, HEADER))
    pins = []
    for number, line in enumerate(lines[1:], 2):
        found = PIN_LINE.match(line.strip())
        if not found:
            fail("%s line %d not read: %s" % (path, number, line))
        inst, terminal, layer, x, y, voltage = found.groups()
        pins.append((inst.replace("\\", ""), terminal, layer, float(x), float(y), float(voltage)))
    if not pins:
        fail("%s has no pin" % path)
    return pins


def read_outline(path):
    die = None
    macros = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            found = DIE_LINE.match(line)
            if found:
                die = [float(value) for value in found.groups()]
                continue
            found = MACRO_LINE.match(line)
            if found:
                macros.append((found.group(1), found.group(2), [float(value) for value in found.groups()[2:]]))
                continue
            fail("%s line %d not read: %s" % (path, number, line))
    if die is None:
        fail("%s gives no die" % path)
    return die, macros


def ramp_color(fraction):
    position = fraction * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    weight = position - low
    mixed = 0
    for shift in (16, 8, 0):
        a = (RAMP[low] >> shift) & 0xFF
        b = (RAMP[low + 1] >> shift) & 0xFF
        mixed |= int(round(a + (b - a) * weight)) << shift
    return mixed


def tick_step(top):
    raw = top / 5.0
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def main():
    if len(sys.argv) != 8:
        fail("usage: write_ir_map.py VOLTAGE_CSV OUTLINE NET SUPPLY SCALE TITLE PNG")
    voltage_path, outline_path, net, supply, scale, title, png_path = sys.argv[1:8]
    if net not in ("VDD", "VSS"):
        fail("net %s is neither VDD nor VSS" % net)
    for path in (voltage_path, outline_path):
        if not os.path.isfile(path):
            fail("%s not found" % path)
    supply = float(supply)
    scale = float(scale)
    pins = read_pins(voltage_path)
    die, macros = read_outline(outline_path)

    # DROP PER BIN
    # VSS is analysed as a rise above 0 V, so its drop is the voltage itself.
    x = np.array([pin[3] for pin in pins])
    y = np.array([pin[4] for pin in pins])
    voltage = np.array([pin[5] for pin in pins])
    drop = 1e3 * (supply - voltage if net == "VDD" else voltage)
    worst_index = int(np.argmax(drop))
    worst = float(drop[worst_index])
    if worst <= 0:
        fail("%s shows no drop" % voltage_path)
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    column = np.clip(((x - die[0]) / BIN).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / BIN).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drop)
    level = np.clip((grid / worst * LEVELS).astype(int), 0, LEVELS - 1)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    colors = {}
    layers = {}

    def layer(key, color):
        if key not in layers:
            layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0))
            colors[key] = color
        return top.shapes(layers[key])

    # Later layers are drawn over earlier ones
    fill = layer("macro_fill", MACRO_FILL)
    bins = [layer(index, ramp_color((index + 0.5) / LEVELS)) for index in range(LEVELS)]
    frames = layer("frames", INK)
    ink = layer("ink", INK)

    for r in range(rows):
        start = 0
        while start < columns:
            if grid[r, start] < 0:
                start += 1
                continue
            end = start
            while end + 1 < columns and grid[r, end + 1] >= 0 and level[r, end + 1] == level[r, start]:
                end += 1
            bins[level[r, start]].insert(db.DBox(die[0] + start * BIN, die[1] + r * BIN,
                                                 die[0] + (end + 1) * BIN, die[1] + (r + 1) * BIN))
            start = end + 1

    frames.insert(db.DBox(*die))
    for macro in macros:
        fill.insert(db.DBox(*macro[2]))
        frames.insert(db.DBox(*macro[2]))

    # Text is drawn as polygons so the picture does not depend on a screen font.
    # The font has capitals only, so units are spelled out.
    generator = db.TextGenerator.default_generator()
    text_height = 0.025 * (die[3] - die[1])
    magnification = text_height / generator.dheight()

    def write(text, left, bottom):
        region = generator.text(text, layout.dbu, magnification)
        region.move(int(round(left / layout.dbu)), int(round(bottom / layout.dbu)))
        ink.insert(region)

    # Worst point
    worst_x, worst_y = float(x[worst_index]), float(y[worst_index])
    mark = 1.5 * text_height
    frames.insert(db.DBox(worst_x - mark, worst_y - mark, worst_x + mark, worst_y + mark))
    ink.insert(db.DBox(worst_x - mark, worst_y - 0.1, worst_x + mark, worst_y + 0.1))
    ink.insert(db.DBox(worst_x - 0.1, worst_y - mark, worst_x + 0.1, worst_y + mark))
    label = "worst"
    label_width = len(label) * generator.dwidth() * magnification
    label_x = worst_x + 1.3 * mark if worst_x + 1.3 * mark + label_width < die[2] else worst_x - 1.3 * mark - label_width
    write(label, label_x, worst_y + 0.5 * mark)

    # Colour scale
    width = die[2] - die[0]
    height = die[3] - die[1]
    bar_left = die[2] + 0.04 * width
    bar_right = bar_left + 0.03 * width
    for index in range(LEVELS):
        bins[index].insert(db.DBox(bar_left, die[1] + height * index / LEVELS,
                                   bar_right, die[1] + height * (index + 1) / LEVELS))
    frames.insert(db.DBox(bar_left, die[1], bar_right, die[3]))
    step = tick_step(worst)
    value = 0.0
    while value < worst - 0.15 * step:
        tick_y = die[1] + height * value / worst
        ink.insert(db.DBox(bar_right, tick_y - 0.1, bar_right + 0.01 * width, tick_y + 0.1))
        write("%g" % round(value, 6), bar_right + 0.015 * width, tick_y - 0.5 * text_height)
        value += step
    ink.insert(db.DBox(bar_right, die[3] - 0.1, bar_right + 0.01 * width, die[3] + 0.1))
    write("%.2f" % worst, bar_right + 0.015 * width, die[3] - 0.5 * text_height)
    write("millivolts", bar_left, die[3] + 1.3 * text_height)

    # Title
    percent = 100.0 * scale * worst / (1e3 * supply)
    write("%s, %s drop at the analysed power" % (title, net), die[0], die[3] + 3.6 * text_height)
    write("worst %.2f millivolts at x %.1f y %.1f microns, %g x power: %.2f millivolts, %.2f%% of %.2f V"
          % (worst, worst_x, worst_y, scale, scale * worst, percent, supply), die[0], die[3] + 2.0 * text_height)
    write("worst pin per %g micron bin, grey: macro, white: no pin, square: worst pin" % BIN,
          die[0], die[1] - 2.0 * text_height)

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ir_map"
    for key, layer_index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (layout.get_info(layer_index).layer, index + 1)
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 1 if key == "frames" else 0
        props.width = 2 if key == "frames" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    margin = 0.02 * width
    picture = db.DBox(die[0] - margin, die[1] - 3.0 * text_height, bar_right + 0.12 * width, die[3] + 5.0 * text_height)
    view.zoom_box(picture)
    pixels_wide = 1600
    pixels_high = int(pixels_wide * picture.height() / picture.width())
    view.save_image(png_path, pixels_wide, pixels_high)

    # Figures for the check to compare with its own
    inst, terminal, layer_name = pins[worst_index][0:3]
    print("worst_mv %.4f x %.4f y %.4f layer %s pin %s/%s pins %d bins %d png %s"
          % (worst, worst_x, worst_y, layer_name, inst, terminal, len(pins), int((grid >= 0).sum()), png_path))


if __name__ == "__main__":
    main()
