#!/usr/bin/env python3
# =============================================================================
# trim_fill.py : metal fill taken out beside rerouted wires
# =============================================================================
"""Removes the metal fill shapes of a DEF that stand closer to the wiring of
the named nets than the kit's fill spacing, so that a metal-only change
keeps the filler rules. Fill elsewhere is left as it is, line for line."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Min. MetalN:filler space to MetalN (rule MnFil.c), in um
FILL_SPACE_UM = 0.42

# A via that no LEF defines counts as a square of this half size, in um
VIA_HALF_UM = 0.3

BUCKET = 20000


def read_lef(paths):
    """Default widths of the routing layers and the metal shapes of each via."""
    widths, vias = {}, {}
    for path in paths:
        layer = via = current = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via, current = words[1], None
                vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                if words[1] == via:
                    via = None
                else:
                    layer = None
            elif via is not None and words[0] == "LAYER":
                current = words[1]
            elif via is not None and words[0] == "RECT" and current and current.startswith("Metal"):
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                vias[via].append((current, x0, y0, x1, y1))
            elif layer and via is None and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    return widths, vias


def net_shapes(def_text, names, widths, vias, units):
    """Rectangles of the named nets' routed wiring, by layer, in DEF units."""
    shapes = defaultdict(list)
    body = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    found = set()
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        found.add(match.group(1))
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            if not tokens:
                continue
            layer = tokens[0]
            points, index, last = [], 1, None
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                    index += 3
                    while tokens[index] != ")":
                        index += 1
                    index += 1
                elif tokens[index] == "RECT" and last:
                    x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 4, 5))
                    shapes[layer].append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    index += 7
                elif last and tokens[index] not in ("MASK",) and not tokens[index].isdigit():
                    via = tokens[index]
                    if via in vias:
                        for metal, x0, y0, x1, y1 in vias[via]:
                            shapes[metal].append((last[0] + round(x0 * units), last[1] + round(y0 * units),
                                                  last[0] + round(x1 * units), last[1] + round(y1 * units)))
                    else:
                        number = re.search(r"(\d)", via)
                        half = round(VIA_HALF_UM * units)
                        for metal in ([f"Metal{number.group(1)}", f"Metal{int(number.group(1)) + 1}"]
                                      if number else []):
                            shapes[metal].append((last[0] - half, last[1] - half, last[0] + half, last[1] + half))
                    index += 1
                else:
                    index += 1
            half = round(widths.get(layer, 0.2) * units / 2)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    names = {line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()}
    widths, vias = read_lef(arguments.lef)
    shapes, found = net_shapes(text, names, widths, vias, units)
    missing = names - found
    if missing:
        print(f"trim fill: FAIL: nets not in the DEF: {sorted(missing)[:5]}")
        sys.exit(1)

    grid = defaultdict(list)
    space = round(FILL_SPACE_UM * units)
    for layer, boxes in shapes.items():
        for box in boxes:
            for bx in range((box[0] - space) // BUCKET, (box[2] + space) // BUCKET + 1):
                for by in range((box[1] - space) // BUCKET, (box[3] + space) // BUCKET + 1):
                    grid[(layer, bx, by)].append(box)

    # A fill shape goes where its gap to a wire of its layer is under the
    # fill spacing, gaps measured as the larger of the x and y distances
    start = text.index("\nFILLS ")
    end = text.index("\nEND FILLS")
    kept, removed = [], defaultdict(int)
    fill = re.compile(r"\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$")
    lines = text[start + 1:end].split("\n")
    header, entries = lines[0], lines[1:]
    for line in entries:
        match = fill.match(line)
        if not match:
            print(f"trim fill: FAIL: cannot read fill line: {line[:80]}")
            sys.exit(1)
        layer = match.group(1)
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
        near = False
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for wx0, wy0, wx1, wy1 in grid.get((layer, bx, by), ()):
                    gap_x = max(wx0 - x1, x0 - wx1, 0)
                    gap_y = max(wy0 - y1, y0 - wy1, 0)
                    if max(gap_x, gap_y) < space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            removed[layer] += 1
        else:
            kept.append(line)
    count = re.match(r"FILLS (\d+) ;", header)
    if not count or int(count.group(1)) != len(entries):
        print(f"trim fill: FAIL: the FILLS header gives {header}, the section holds {len(entries)}")
        sys.exit(1)
    section = "\n".join([f"FILLS {len(kept)} ;", *kept])
    Path(arguments.out).write_text(text[:start + 1] + section + text[end:])
    listing = ", ".join(f"{layer} {count}" for layer, count in sorted(removed.items())) or "none"
    print(f"trim fill: {sum(removed.values())} of {len(entries)} fill shapes removed beside {len(names)} nets "
          f"({listing}), {arguments.out}")


if __name__ == "__main__":
    main()
