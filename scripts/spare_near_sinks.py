#!/usr/bin/env python3
# =============================================================================
# spare_near_sinks.py : spare sets sited beside ungated clock sinks
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_sites import grid, outside, read_boxes  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_positions(path):
    positions = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None or not positions:
        sys.exit(f"spare_near_sinks: no units or no placed components in {path}")
    return {name: (x / units, y / units) for name, (x, y) in positions.items()}


def ungated_sinks(path):
    names = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "clock", "kind", "owner"]:
            sys.exit(f"spare_near_sinks: unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, clock, kind, owner = fields[0], fields[2], fields[3], fields[4]
            if clock == "core_clk" and not owner and kind in ("flop", "gate") and not name.startswith("spare_"):
                names.append(name)
    if not names:
        sys.exit(f"spare_near_sinks: no ungated sinks in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True, help="the spare script's boxes file")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--cells", required=True, help="tree cells table of the same placement")
    parser.add_argument("--cover-um", type=float, default=190.0)
    parser.add_argument("--beside-um", type=float, default=25.0)
    parser.add_argument("--sample-um", type=float, default=10.0)
    parser.add_argument("--candidate-um", type=float, default=10.0)
    parser.add_argument("--edge-um", type=float, default=15.0)
    parser.add_argument("--cells-per-set", type=int, default=20)
    parser.add_argument("--design-cells", type=int, required=True)
    args = parser.parse_args()

    core, macros, blockages, keepouts = read_boxes(args.boxes)
    positions = read_positions(args.def_path)
    names = ungated_sinks(args.cells)
    missing = [name for name in names if name not in positions]
    if missing:
        sys.exit(f"spare_near_sinks: {len(missing)} sinks not placed in the DEF, first {missing[0]}")
    sinks = numpy.array([positions[name] for name in names])

    sx, sy = grid(core, args.sample_um, 0.0)
    keep = outside(sx, sy, macros + blockages)
    sx, sy = sx[keep], sy[keep]

    # Candidate centres on a fine grid, clear of the keep-outs, and within
    # the set's extent of an ungated sink
    cx, cy = grid(core, args.candidate_um, args.edge_um)
    keep = outside(cx, cy, keepouts)
    cx, cy = cx[keep], cy[keep]
    near = (numpy.abs(cx[:, None] - sinks[None, :, 0]) + numpy.abs(cy[:, None] - sinks[None, :, 1])).min(axis=1)
    keep = near <= args.beside_um
    cx, cy = cx[keep], cy[keep]
    reach = (numpy.abs(cx[:, None] - sx[None, :]) + numpy.abs(cy[:, None] - sy[None, :])) <= args.cover_um

    reachable = reach.any(axis=0)
    uncovered = reachable.copy()
    chosen = []
    while uncovered.any():
        gain = reach[:, uncovered].sum(axis=1)
        pick = int(numpy.argmax(gain))
        chosen.append(pick)
        uncovered &= ~reach[pick]
    for index in list(chosen):
        others = [item for item in chosen if item != index]
        if reach[others].any(axis=0)[reachable].all():
            chosen = others

    unreached = int((~reachable).sum())
    share = 100.0 * len(chosen) * args.cells_per_set / (args.design_cells + len(chosen) * args.cells_per_set)
    print(f"ungated sinks: {len(names)}; candidate centres within {args.beside_um:.0f} um of one: {len(cx)}")
    print(f"sample sites: {len(sx)}; out of reach of any such centre: {unreached}")
    print(f"sets to reach the rest within {args.cover_um:.0f} um: {len(chosen)}, "
          f"{len(chosen) * args.cells_per_set} cells, {share:.2f}% of the cells")


if __name__ == "__main__":
    main()
