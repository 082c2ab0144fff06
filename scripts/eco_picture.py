#!/usr/bin/env python3
# =============================================================================
# eco_picture.py : routed layout with the ECO's cells marked
# =============================================================================

# doc/images/eco1_cells.png is written by make eco-picture with this script.

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from readme_picture import MARGIN_UM, ROUTING, add_layer, read_layout

MACRO_LAYER = (1000, 0)
MARK_LAYER = (1003, 0)
REMOVED_LAYER = (1004, 0)

BACKGROUND = 0x000000
MACRO_COLOUR = 0x4a4038
MARK_COLOUR = 0xffffff
REMOVED_COLOUR = 0xff3030

# Each cell is marked by a square of this size, since a cell is a few
# pixels wide at this scale
MARK_UM = 14.0


def main():
    parser = argparse.ArgumentParser(description="Routed layout with the ECO's cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="DEF of the released layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--max-kb", type=float, default=200.0)
    arguments = parser.parse_args()

    for name in [arguments.def_file, arguments.start_def, *arguments.lefs]:
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            sys.exit(f"eco picture: {name} is missing or empty")

    # Cells of each layout, fill aside, by name without the DEF's escapes
    def components(path):
        text = open(path).read()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        return {match.group(1).replace("\\", "") for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M)
                if not match.group(2).startswith("sg13g2_fill")}

    final = components(arguments.def_file)
    start = components(arguments.start_def)
    added = final - start
    removed = start - final
    if not added:
        sys.exit("eco picture: the layouts hold the same cells")

    layout = read_layout(arguments.def_file, arguments.lefs)
    start_layout = read_layout(arguments.start_def, arguments.lefs)
    top = layout.top_cell()
    dbu = layout.dbu
    half = round(MARK_UM / 2 / dbu)
    mark = layout.layer(*MARK_LAYER)
    gone = layout.layer(*REMOVED_LAYER)
    macro = layout.layer(*MACRO_LAYER)
    masters = set(arguments.macros)

    found = 0
    for inst in top.each_inst():
        name = str(inst.property("NAME")).replace("\\", "")
        if inst.cell.name in masters:
            top.shapes(macro).insert(inst.bbox())
        if name in added:
            centre = inst.bbox().center()
            top.shapes(mark).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            found += 1
    for inst in start_layout.top_cell().each_inst():
        if str(inst.property("NAME")).replace("\\", "") in removed:
            centre = inst.bbox().center()
            top.shapes(gone).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    if found != len(added):
        sys.exit(f"eco picture: {found} of {len(added)} new cells found in the layout")

    die = top.dbbox()
    area = die.enlarged(MARGIN_UM, MARGIN_UM)
    height = round(arguments.width * area.height() / area.width())

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    add_layer(view, *MACRO_LAYER, MACRO_COLOUR, MACRO_COLOUR)
    for _, layer, colour in ROUTING:
        dim = ((colour >> 2) & 0x3f3f3f)
        add_layer(view, layer, 0, dim, dim)
    add_layer(view, *REMOVED_LAYER, REMOVED_COLOUR, REMOVED_COLOUR)
    add_layer(view, *MARK_LAYER, MARK_COLOUR, MARK_COLOUR)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)
    size_kb = os.path.getsize(arguments.out) / 1000
    print(f"eco picture: {arguments.out}, {len(added)} cells added, {len(removed)} removed, "
          f"{size_kb:.0f} KB")
    if size_kb > arguments.max_kb:
        sys.exit(f"eco picture: {size_kb:.0f} KB is over the limit of {arguments.max_kb:.0f} KB")


if __name__ == "__main__":
    main()
