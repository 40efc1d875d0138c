import glob
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUP_COLORS = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0x9467BD]
LOGIC_COLOR = 0xC8C8C8
GATE_COLOR = 0x000000
MACRO_COLOR = 0x505050


def read_sizes(platform):
    sizes = {}
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
                    macro = None
    return sizes


def read_def(path):
    die = None
    units = 1000.0
    components = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if found:
        die = [int(value) / units for value in found.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, components


def main():
    def_path, chains_path, png_path = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    sizes = read_sizes(platform)
    die, components = read_def(def_path)
    with open(chains_path) as handle:
        chains = json.load(handle)
    group_of = {}
    for chain in chains["chains"]:
        for flop in chain["flops"]:
            group_of[flop] = chain["group"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    for key in ["die", "logic", "gate", "macro"] + ["group%d" % g for g in range(4)]:
        layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0, key))
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, master, x, y, orientation in components:
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeregfile"):
            key = "macro"
        elif master.startswith("ICG"):
            key = "gate"
        elif name in group_of:
            key = "group%d" % group_of[name]
        else:
            key = "logic"
        top.shapes(layers[key]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    colors = {"die": 0x000000, "logic": LOGIC_COLOR, "gate": GATE_COLOR, "macro": MACRO_COLOR}
    colors.update({"group%d" % g: GROUP_COLORS[g] for g in range(4)})
    for key, layer in layers.items():
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = "%d/0@%d" % (info.layer, index + 1)
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 1 if key == "die" else 0
        props.width = 2 if key in ("die", "macro") else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    width = 800
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)
    print("wrote %s (%d x %d px), %d components" % (png_path, width, height, len(components)))


if __name__ == "__main__":
    main()
