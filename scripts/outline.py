#!/usr/bin/env python3
# =============================================================================
# outline.py : measured utilization and the outline it gives
# =============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

from check_floorplan import MACRO_MASTERS, box_of, read_def, read_lef

UTILIZATION = 0.53
ASPECT = 2.0
MARGIN_UM = 20.0
SITE_WIDTH_UM = 0.48
ROW_HEIGHT_UM = 3.78
DIE_STEP_UM = 1.0


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def core_of(die_width, die_height):
    x0 = snap_up(MARGIN_UM, SITE_WIDTH_UM)
    y0 = snap_up(MARGIN_UM, ROW_HEIGHT_UM)
    width = snap_down(die_width - 2 * x0, SITE_WIDTH_UM)
    height = snap_down(die_height - 2 * y0, ROW_HEIGHT_UM)
    return x0, y0, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the full design")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    masters = read_lef([lef / "sg13g2_stdcell.lef"] + [lef / f"{m}.lef" for m in MACRO_MASTERS.values()])
    design = read_def(args.def_file)

    # Cell and macro area, fill left out
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
            cells += 1
    if unknown:
        sys.exit(f"outline.py: masters without a size: {' '.join(sorted(unknown))}")
    if not design["rows"] or macro_area == 0.0:
        sys.exit("outline.py: no rows or no macros in the DEF")

    # The rows and the macros, which stand flush with the core's edges
    extent = list(design["rows"])
    for component in design["components"].values():
        if masters[component["master"]]["class"] == "BLOCK":
            extent.append(box_of(component, masters))
    core_width = max(r[2] for r in extent) - min(r[0] for r in extent)
    core_height = max(r[3] for r in extent) - min(r[1] for r in extent)
    measured = (cell_area + macro_area) / (core_width * core_height)

    # Smallest die at 2:1 whose core holds the content at the target
    content = cell_area + macro_area
    die_height = snap_up(math.sqrt(content / UTILIZATION / ASPECT), DIE_STEP_UM)
    while True:
        x0, y0, width, height = core_of(ASPECT * die_height, die_height)
        if content / (width * height) <= UTILIZATION:
            break
        die_height += DIE_STEP_UM
    die_width = ASPECT * die_height

    print(f"standard cells           {cells:>12d}")
    print(f"standard-cell area       {cell_area:>12.0f} um2")
    print(f"macro area               {macro_area:>12.0f} um2")
    print(f"core of the DEF          {core_width:>12.2f} x {core_height:.2f} um")
    print(f"utilization of the DEF   {100 * measured:>12.1f} %")
    print(f"die at {100 * UTILIZATION:.0f}% and {ASPECT:.0f}:1     "
          f"{die_width:>12.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2")
    print(f"core                     {width:>12.2f} x {height:.2f} um, "
          f"{100 * content / (width * height):.1f} %")
    print(f"DIE_AREA  = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {x0:.2f} {y0:.2f} {x0 + width:.2f} {y0 + height:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
