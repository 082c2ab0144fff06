#!/usr/bin/env python3
# =============================================================================
# spare_picture.py : routed layout with the spare cells marked
# =============================================================================

# doc/images/g150sp_spares.png and doc/images/g150eco2_used.png are written
# by make g150sp-spare-picture and make g150eco2-picture with this script.

import argparse
import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

from readme_picture import MARGIN_UM, ROUTING, add_layer

MACRO_LAYER = (1000, 0)
MARK_LAYER = (1003, 0)
CROSS_LAYER = (1005, 0)
BACK_LAYER = (1006, 0)
LABEL_LAYER = (1007, 0)
NET_LAYER = (1008, 0)
KEY_MARK_LAYER = (1009, 0)
KEY_NET_LAYER = (1010, 0)
KEY_CROSS_LAYER = (1011, 0)

BACKGROUND = 0x000000
MACRO_COLOUR = 0x4a4038
MARK_COLOUR = 0xffe000
CROSS_COLOUR = 0x00e0ff
LABEL_COLOUR = 0xffffff
NET_COLOUR = 0xff40ff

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

# Wires are a fraction of a pixel wide, so each rerouted wire is grown to
# this width
NET_PX = 2

# Signal metals whose wires are drawn for the rerouted nets
NET_METALS = [(7, 0), *((layer, 0) for _, layer, _ in ROUTING)]

KEY_MARGIN_PX = 8
KEY_SWATCH_PX = 16
KEY_ROW_PX = 20


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.instance_property_name = "NAME"
    config.net_property_name = "NET"
    # Macros take their LEF outline, where the reader would leave them empty
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def list_nets(path):
    """Old and new nets of an edit list, names as the DEF writes them."""
    nets = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "cell":
            continue
        if len(fields) < 4:
            sys.exit(f"spare picture: {path} line {number} is not an edit: {line.strip()}")
        nets.update(name for name in fields[2:4] if name != "-")
    if not nets:
        sys.exit(f"spare picture: {path} holds no net")
    return nets


def def_nets(path):
    """Every net of the DEF's NETS section, and whether it has wiring."""
    nets = {}
    inside = False
    name = None
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if name is None and len(words) > 1 and words[0] == "-":
                name = words[1]
                nets[name] = False
            if name is not None and "ROUTED" in words:
                nets[name] = True
            if line.rstrip().endswith(";"):
                name = None
    if not nets:
        sys.exit(f"spare picture: {path} has no NETS section")
    return nets


def draw_nets(layout, area, names, um_per_px):
    """Copies the wires of the named nets in view to their own layer, grown
    to a visible width, and counts the shapes of each."""
    top = layout.top_cell()
    target = top.shapes(layout.layer(*NET_LAYER))
    plain = {name.replace("\\", ""): name for name in names}
    grow = round(NET_PX * um_per_px / 2 / layout.dbu)
    window = area.to_itype(layout.dbu)
    shapes = {name: 0 for name in names}
    for layer, datatype in NET_METALS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each_overlapping(window):
            net = shape.property("NET")
            if net is None or str(net).replace("\\", "") not in plain:
                continue
            shapes[plain[str(net).replace("\\", "")]] += 1
            target.insert(db.Region(shape.polygon).sized(grow))
    return shapes


def draw_key(layout, area, um_per_px, rows):
    """Key in the upper left corner: a swatch and a line of text a row."""
    top = layout.top_cell()
    width_px = KEY_MARGIN_PX * 3 + KEY_SWATCH_PX + max(len(text) for _, text in rows) * CHAR_WIDTH_PX
    height_px = KEY_MARGIN_PX * 2 + KEY_ROW_PX * len(rows)
    x0 = area.left + KEY_MARGIN_PX * um_per_px
    y1 = area.top - KEY_MARGIN_PX * um_per_px
    box = db.DBox(x0, y1 - height_px * um_per_px, x0 + width_px * um_per_px, y1)
    top.shapes(layout.layer(*BACK_LAYER)).insert(box)
    for row, (layer, text) in enumerate(rows):
        centre_y = y1 - (KEY_MARGIN_PX + KEY_ROW_PX * row + KEY_ROW_PX / 2) * um_per_px
        left = x0 + KEY_MARGIN_PX * um_per_px
        half = KEY_SWATCH_PX / 2 * um_per_px
        shapes = top.shapes(layout.layer(*layer))
        if layer == KEY_NET_LAYER:
            shapes.insert(db.DBox(left, centre_y - NET_PX * um_per_px / 2, left + 2 * half,
                                  centre_y + NET_PX * um_per_px / 2))
        elif layer == KEY_CROSS_LAYER:
            stroke = CROSS_WIDTH_PX * um_per_px / 2
            shapes.insert(db.DBox(left, centre_y - stroke, left + 2 * half, centre_y + stroke))
            shapes.insert(db.DBox(left + half - stroke, centre_y - half, left + half + stroke, centre_y + half))
        else:
            shapes.insert(db.DBox(left + half / 2, centre_y - half / 2, left + 1.5 * half, centre_y + half / 2))
        label = db.DText(text, db.DTrans(left + 2 * half + KEY_MARGIN_PX * um_per_px, centre_y))
        label.halign = db.Text.HAlignLeft
        label.valign = db.Text.VAlignCenter
        top.shapes(layout.layer(*LABEL_LAYER)).insert(label)
    return box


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
    parser.add_argument("--edit-list", help="edit list whose old and new nets are drawn from the DEF's wiring")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-kb", type=float, default=200.0)
    arguments = parser.parse_args()

    inputs = [arguments.def_file, *arguments.lefs] + ([arguments.centres] if arguments.centres else []) \
        + ([arguments.edit_list] if arguments.edit_list else [])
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

    # Rerouted nets, every one of which must be in the DEF. A net left with
    # one pin has no wiring, and one routed outside the window has none in
    # view; both are named in the summary.
    nets = {}
    unrouted = []
    if arguments.edit_list:
        names = list_nets(arguments.edit_list)
        known = def_nets(arguments.def_file)
        missing = sorted(name for name in names if name not in known)
        if missing:
            sys.exit(f"spare picture: nets of the edit list not in the DEF: {' '.join(missing)}")
        nets = draw_nets(layout, area, names, um_per_px)
        unrouted = sorted(name for name in names if not known[name])
        if all(count == 0 for count in nets.values()):
            sys.exit("spare picture: no wire of the edit list's nets in view")

    # Key of a picture with nets, kept clear of the set numbers
    taken = []
    if nets:
        rows = [(KEY_MARK_LAYER, "cells of the edit list"), (KEY_NET_LAYER, "nets of the edit list, rerouted")]
        if centres:
            rows.append((KEY_CROSS_LAYER, "spare set centre and number"))
        taken.append(draw_key(layout, area, um_per_px, rows))

    # Numbered crosses at the set centres in view
    numbered = [(number, centre) for number, centre in enumerate(centres) if area.contains(db.DPoint(*centre))]
    cross = layout.layer(*CROSS_LAYER)
    back = layout.layer(*BACK_LAYER)
    label = layout.layer(*LABEL_LAYER)
    gap = CROSS_GAP_PX * um_per_px
    arm = CROSS_ARM_PX * um_per_px
    stroke = CROSS_WIDTH_PX * um_per_px / 2
    crosses = [db.DBox(x - arm, y - arm, x + arm, y + arm) for _, (x, y) in numbered]
    taken += crosses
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
    add_layer(view, *NET_LAYER, NET_COLOUR, NET_COLOUR)
    add_layer(view, *MARK_LAYER, MARK_COLOUR, MARK_COLOUR)
    add_layer(view, *CROSS_LAYER, CROSS_COLOUR, CROSS_COLOUR)
    add_layer(view, *BACK_LAYER, BACKGROUND, BACKGROUND)
    add_layer(view, *KEY_MARK_LAYER, MARK_COLOUR, MARK_COLOUR)
    add_layer(view, *KEY_NET_LAYER, NET_COLOUR, NET_COLOUR)
    add_layer(view, *KEY_CROSS_LAYER, CROSS_COLOUR, CROSS_COLOUR)
    add_layer(view, *LABEL_LAYER, LABEL_COLOUR, LABEL_COLOUR)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)
    size_kb = os.path.getsize(arguments.out) / 1000
    drawn = sum(1 for count in nets.values() if count)
    print(f"spare picture: {arguments.out}, {arguments.width} x {height} px, {marked} cells marked, "
          f"{len(numbered)} sets numbered, {size_kb:.0f} KB"
          + (f", {drawn} of {len(nets)} nets drawn ({sum(nets.values())} wires)" if nets else ""))
    if unrouted:
        print(f"spare picture: nets without wiring in the DEF: {' '.join(unrouted)}")
    hidden = sorted(name for name, count in nets.items() if not count and name not in unrouted)
    if hidden:
        print(f"spare picture: nets wired outside the window: {' '.join(hidden)}")
    if size_kb > arguments.max_kb:
        sys.exit(f"spare picture: {size_kb:.0f} KB is over the limit of {arguments.max_kb:.0f} KB")


if __name__ == "__main__":
    main()
