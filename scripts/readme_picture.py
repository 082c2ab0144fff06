#!/usr/bin/env python3
# =============================================================================
# readme_picture.py : routed layout picture with the SRAMs named
# =============================================================================

# The README's picture, doc/images/xte_layout.png, is written by
# make readme-picture with this script.

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers as drawn, bottom first. Metal1 (rails and cell pins) and
# the top grid would cover the cells at this scale.
ROUTING = [
    ("Metal2", 9, 0x3a5fcd),
    ("Metal3", 11, 0x2e8b57),
    ("Metal4", 13, 0xc8a02a),
    ("Metal5", 15, 0xc0306a),
]
OUTLINE = (20, 0)
PIN_DATATYPE = 2

MACRO_LAYER = (1000, 0)
BACK_LAYER = (1001, 0)
LABEL_LAYER = (1002, 0)

MACRO_COLOUR = 0x4a4038
MACRO_FRAME = 0xb0a090
LABEL_COLOUR = 0xffffff
BACKGROUND = 0x000000

# KLayout's own font at its largest size, in pixels per character
FONT_SIZE = 5
CHAR_WIDTH_PX = 23
CHAR_HEIGHT_PX = 30
MARGIN_UM = 20.0


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.instance_property_name = "NAME"
    # Macros take their LEF outline, where the reader would leave them empty
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def label_macros(layout, masters, um_per_px):
    top = layout.top_cell()
    macro = layout.layer(*MACRO_LAYER)
    back = layout.layer(*BACK_LAYER)
    label = layout.layer(*LABEL_LAYER)
    dbu = layout.dbu

    names = []
    for inst in top.each_inst():
        if inst.cell.name not in masters:
            continue
        box = inst.bbox()
        if box.empty():
            sys.exit(f"readme picture: {inst.cell.name} has no outline")
        name = str(inst.property("NAME")).split(".")[0]
        names.append(name)
        top.shapes(macro).insert(box)

        text = db.Text(name, db.Trans(db.Vector(box.center().x, box.center().y)))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(label).insert(text)

        half_width = round((len(name) * CHAR_WIDTH_PX + 16) * um_per_px / 2 / dbu)
        half_height = round((CHAR_HEIGHT_PX + 8) * um_per_px / 2 / dbu)
        centre = box.center()
        top.shapes(back).insert(db.Box(centre.x - half_width, centre.y - half_height,
                                       centre.x + half_width, centre.y + half_height))
    return names


def add_layer(view, layer, datatype, fill, frame, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="Routed layout picture with the macros named")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters to outline and name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-kb", type=float, default=200.0)
    arguments = parser.parse_args()

    for name in [arguments.def_file, *arguments.lefs]:
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            sys.exit(f"readme picture: {name} is missing or empty")

    layout = read_layout(arguments.def_file, arguments.lefs)
    die = layout.top_cell().dbbox()
    area = die.enlarged(MARGIN_UM, MARGIN_UM)
    height = round(arguments.width * area.height() / area.width())
    um_per_px = area.width() / arguments.width

    names = label_macros(layout, set(arguments.macros), um_per_px)
    if not names:
        sys.exit("readme picture: no macro found")
    if len(set(names)) != len(names):
        sys.exit(f"readme picture: macro names repeat: {' '.join(sorted(names))}")

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.set_config("text-color", f"#{LABEL_COLOUR:06x}")
    view.show_layout(layout, False)
    view.max_hier_levels = 1

    # Later layers are drawn over earlier ones, so the labels come last
    view.clear_layers()
    add_layer(view, *MACRO_LAYER, MACRO_COLOUR, MACRO_FRAME)
    for _, layer, colour in ROUTING:
        add_layer(view, layer, 0, colour, colour)
    for _, layer, colour in ROUTING:
        add_layer(view, layer, PIN_DATATYPE, colour, colour)
    add_layer(view, *OUTLINE, BACKGROUND, MACRO_FRAME, hollow=True)
    add_layer(view, *BACK_LAYER, BACKGROUND, LABEL_COLOUR)
    add_layer(view, *LABEL_LAYER, LABEL_COLOUR, LABEL_COLOUR)

    # One sample a pixel, without smoothing, keeps the colours few and the
    # file small
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)

    size_kb = os.path.getsize(arguments.out) / 1000
    print(f"readme picture: {arguments.out}, {arguments.width} x {height} px, {size_kb:.0f} KB, "
          f"labels {' '.join(sorted(names))}")
    if size_kb > arguments.max_kb:
        sys.exit(f"readme picture: {size_kb:.0f} KB is over the limit of {arguments.max_kb:.0f} KB")


if __name__ == "__main__":
    main()
