#!/usr/bin/env python3
# =============================================================================
# spare_picture.py : routed layout with the spare cells marked
# =============================================================================

# doc/images/g150sp_spares.png is written by make g150sp-spare-picture with
# this script.

import argparse
import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

from readme_picture import MARGIN_UM, ROUTING, add_layer, read_layout

MACRO_LAYER = (1000, 0)
MARK_LAYER = (1003, 0)
CROSS_LAYER = (1005, 0)
BACK_LAYER = (1006, 0)
LABEL_LAYER = (1007, 0)

BACKGROUND = 0x000000
MACRO_COLOUR = 0x4a4038
MARK_COLOUR = 0xffe000
CROSS_COLOUR = 0x00e0ff
LABEL_COLOUR = 0xffffff

# A cell is a couple of pixels wide at this scale, so each mark is grown to
# this size and a set shows as one cluster
MARK_PX = 3

# The cross's arms stop short of the centre to leave the set's cells in view
CROSS_GAP_PX = 8
CROSS_ARM_PX = 14
CROSS_WIDTH_PX = 1

# KLayout's own font at size 2, in pixels per character
FONT_SIZE = 2
CHAR_WIDTH_PX = 11
CHAR_HEIGHT_PX = 14
LABEL_GAP_PX = 3


def read_centres(path):
    centres = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            x, y = (float(field) for field in fields)
        except ValueError:
            sys.exit(f"spare picture: {path} line {number} is not an x and y: {line.strip()}")
        centres.append((x, y))
    if not centres:
        sys.exit(f"spare picture: {path} holds no centre")
    return centres


def overlaps(box, others):
    return any(box.overlaps(other) for other in others)


def place_label(text, centre, um_per_px, taken, area):
    # Right of the cross first, then left, above and below, so that sets a
    # few microns apart keep their numbers apart
    width = (len(text) * CHAR_WIDTH_PX + 4) * um_per_px
    height = (CHAR_HEIGHT_PX + 2) * um_per_px
    reach = (CROSS_ARM_PX + LABEL_GAP_PX) * um_per_px
    x, y = centre
    candidates = [
        (x + reach + width / 2, y),
        (x - reach - width / 2, y),
        (x, y + reach + height / 2),
        (x, y - reach - height / 2),
    ]
    for cx, cy in candidates:
        box = db.DBox(cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2)
        if area.contains(box.p1) and area.contains(box.p2) and not overlaps(box, taken):
            return box
    return None


def main():
    parser = argparse.ArgumentParser(description="Routed layout with the spare cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--mark", required=True, nargs="+", help="instance name patterns of the cells to mark")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um; only its set centres are drawn")
    parser.add_argument("--centres", help="set centres in um, line k+1 for set k, drawn as numbered crosses")
    parser.add_argument("--expect", type=int, help="number of cells the pattern must match")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-kb", type=float, default=200.0)
    arguments = parser.parse_args()

    inputs = [arguments.def_file, *arguments.lefs] + ([arguments.centres] if arguments.centres else [])
    for name in inputs:
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            sys.exit(f"spare picture: {name} is missing or empty")

    centres = read_centres(arguments.centres) if arguments.centres else []
    layout = read_layout(arguments.def_file, arguments.lefs)
    top = layout.top_cell()
    dbu = layout.dbu
    area = db.DBox(*arguments.window) if arguments.window else top.dbbox().enlarged(MARGIN_UM, MARGIN_UM)
    height = round(arguments.width * area.height() / area.width())
    um_per_px = area.width() / arguments.width

    macro = layout.layer(*MACRO_LAYER)
    mark = layout.layer(*MARK_LAYER)
    masters = set(arguments.macros)
    half = round(MARK_PX * um_per_px / 2 / dbu)

    # Marked cells, grown about their centres
    marked = 0
    for inst in top.each_inst():
        if inst.cell.name in masters:
            top.shapes(macro).insert(inst.bbox())
        name = str(inst.property("NAME")).replace("\\", "")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.mark):
            continue
        box = inst.bbox()
        centre = box.center()
        top.shapes(mark).insert(box + db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        marked += 1
    if not marked:
        sys.exit(f"spare picture: no cell matches {' '.join(arguments.mark)}")
    if arguments.expect is not None and marked != arguments.expect:
        sys.exit(f"spare picture: {marked} cells match {' '.join(arguments.mark)}, expected {arguments.expect}")

    # Numbered crosses at the set centres in view
    numbered = [(number, centre) for number, centre in enumerate(centres) if area.contains(db.DPoint(*centre))]
    cross = layout.layer(*CROSS_LAYER)
    back = layout.layer(*BACK_LAYER)
    label = layout.layer(*LABEL_LAYER)
    gap = CROSS_GAP_PX * um_per_px
    arm = CROSS_ARM_PX * um_per_px
    stroke = CROSS_WIDTH_PX * um_per_px / 2
    crosses = [db.DBox(x - arm, y - arm, x + arm, y + arm) for _, (x, y) in numbered]
    taken = list(crosses)
    unlabelled = []
    for number, (x, y) in numbered:
        for side in (-1, 1):
            top.shapes(cross).insert(db.DBox(x + side * gap, y - stroke, x + side * arm, y + stroke))
            top.shapes(cross).insert(db.DBox(x - stroke, y + side * gap, x + stroke, y + side * arm))

        box = place_label(str(number), (x, y), um_per_px, taken, area)
        if box is None:
            unlabelled.append(str(number))
            continue
        taken.append(box)
        top.shapes(back).insert(box)
        text = db.DText(str(number), db.DTrans(box.center().x, box.center().y))
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(label).insert(text)
    if unlabelled:
        sys.exit(f"spare picture: no room for the numbers of sets {' '.join(unlabelled)}")

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.set_config("text-color", f"#{LABEL_COLOUR:06x}")
    view.show_layout(layout, False)
    view.max_hier_levels = 1

    # Routing dimmed below the marks, the labels last
    view.clear_layers()
    add_layer(view, *MACRO_LAYER, MACRO_COLOUR, MACRO_COLOUR)
    for _, layer, colour in ROUTING:
        dim = (colour >> 2) & 0x3f3f3f
        add_layer(view, layer, 0, dim, dim)
    add_layer(view, *MARK_LAYER, MARK_COLOUR, MARK_COLOUR)
    add_layer(view, *CROSS_LAYER, CROSS_COLOUR, CROSS_COLOUR)
    add_layer(view, *BACK_LAYER, BACKGROUND, BACKGROUND)
    add_layer(view, *LABEL_LAYER, LABEL_COLOUR, LABEL_COLOUR)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)
    size_kb = os.path.getsize(arguments.out) / 1000
    print(f"spare picture: {arguments.out}, {arguments.width} x {height} px, {marked} cells marked, "
          f"{len(numbered)} sets numbered, {size_kb:.0f} KB")
    if size_kb > arguments.max_kb:
        sys.exit(f"spare picture: {size_kb:.0f} KB is over the limit of {arguments.max_kb:.0f} KB")


if __name__ == "__main__":
    main()
