#!/usr/bin/env python3
# =============================================================================
# core_size.py : core outline from the synthesized cell area
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# Outline targets
UTILIZATION = 0.53
ASPECT = 2.0
GROWTH = 1.15
MARGIN_UM = 20.0

SITE_WIDTH_UM = 0.48
ROW_HEIGHT_UM = 3.78


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_instances(paths, masters):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    counts = {}
    for path in paths:
        for master, _ in pattern.findall(Path(path).read_text()):
            if master in masters:
                counts[master] = counts.get(master, 0) + 1
    return counts


def scan_twin(master, sizes):
    if not master.startswith("sg13g2_df"):
        return None
    twin = "sg13g2_s" + master[len("sg13g2_"):]
    return twin if twin in sizes else None


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="synthesis report with the standard-cell area")
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 in place of the netlist's")
    parser.add_argument("--explain", action="store_true")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist, sizes)

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if classes[master] == "BLOCK":
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        twin = scan_twin(master, sizes)
        if twin:
            flops += count
            scan_area += count * (sizes[twin][0] * sizes[twin][1] - width * height)

    # The report's figure is used, and must belong to this netlist
    if args.report:
        match = re.search(r"standard-cell area um2\s+([\d.]+)", Path(args.report).read_text())
        if not match:
            sys.exit(f"core_size.py: no standard-cell area in {args.report}")
        reported = float(match.group(1))
        if abs(reported - cell_area) > 0.01 * cell_area:
            sys.exit(f"core_size.py: {args.report} gives {reported:.0f} um2, "
                     f"the netlist {cell_area:.0f} um2")
        cell_area = reported
    if args.cell_area is not None:
        cell_area, scan_area = args.cell_area, 0.0
    if macro_area == 0.0:
        sys.exit("core_size.py: no macros found in the netlist")

    placed_area = (cell_area + scan_area) * GROWTH
    core_area = (placed_area + macro_area) / UTILIZATION
    width = snap_up(math.sqrt(ASPECT * core_area), SITE_WIDTH_UM)
    height = snap_up(width / ASPECT, ROW_HEIGHT_UM)

    x0 = snap_up(MARGIN_UM, SITE_WIDTH_UM)
    y0 = snap_up(MARGIN_UM, ROW_HEIGHT_UM)
    die = (0.0, 0.0, width + 2 * x0, height + 2 * y0)
    core = (x0, y0, x0 + width, y0 + height)

    if args.explain:
        print(f"standard cells        {sum(c for m, c in counts.items() if classes[m] != 'BLOCK'):>10d}")
        print(f"flip-flops            {flops:>10d}")
        print(f"cell area             {cell_area:>10.0f} um2")
        print(f"scan flop growth      {scan_area:>10.0f} um2")
        print(f"with tree and repair  {placed_area:>10.0f} um2  (x {GROWTH})")
        print(f"macro area            {macro_area:>10.0f} um2")
        print(f"core area             {core_area:>10.0f} um2  (at {UTILIZATION:.0%})")
        print(f"core                  {width:>10.2f} x {height:.2f} um")
        print(f"die                   {die[2]:>10.2f} x {die[3]:.2f} um")
    else:
        print(" ".join(f"{value:.2f}" for value in die + core))


if __name__ == "__main__":
    main()
