"""Picture of the final GDS: the signal routing layers M2 to M7 in colours
of their own, over the cells' M1 in grey, with the macros' and the die's
outlines. The power-only layers M8 and M9 are left out.
Usage: write_gds_image.py GDS PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

# (layer, datatype), colour, filled; ASAP7's GDS numbers
LAYERS = [
    ((19, 0), 0xB0B0B0, True),   # M1
    ((20, 0), 0x1F77B4, True),   # M2
    ((30, 0), 0x2CA02C, True),   # M3
    ((40, 0), 0xD62728, True),   # M4
    ((50, 0), 0x9467BD, True),   # M5
    ((60, 0), 0xFF7F0E, True),   # M6
    ((70, 0), 0x17BECF, True),   # M7
    ((235, 0), 0x000000, False), # boundaries
]


def main():
    gds_path, png_path = sys.argv[1:3]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, False)
    for (layer, datatype), color, filled in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@%d" % (layer, datatype, index + 1)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if filled else 1
        props.width = 0 if filled else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    width = 1600
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)
    print("wrote %s (%d x %d px)" % (png_path, width, height))


if __name__ == "__main__":
    main()
