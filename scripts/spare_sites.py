#!/usr/bin/env python3
# =============================================================================
# spare_sites.py : spare set centres that reach every placement site
# =============================================================================

import argparse
import sys

import numpy


def read_boxes(path):
    core = None
    macros, blockages, keepouts = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [float(value) for value in fields[1:5]]
            if len(values) != 4:
                sys.exit(f"spare_sites: bad line '{line.strip()}'")
            if kind == "core":
                core = values
            elif kind == "macro":
                macros.append(values)
            elif kind == "blockage":
                blockages.append(values)
            elif kind == "keepout":
                keepouts.append(values)
            else:
                sys.exit(f"spare_sites: unknown kind '{kind}'")
    if core is None:
        sys.exit("spare_sites: no core box")
    return core, macros, blockages, keepouts


def grid(core, step, margin):
    x0, y0, x1, y1 = core
    xs = numpy.arange(x0 + margin, x1 - margin + 1e-6, step)
    ys = numpy.arange(y0 + margin, y1 - margin + 1e-6, step)
    x, y = numpy.meshgrid(xs, ys)
    return x.ravel(), y.ravel()


def outside(x, y, boxes):
    keep = numpy.ones(x.shape, bool)
    for x0, y0, x1, y1 in boxes:
        keep &= ~((x >= x0) & (x <= x1) & (y >= y0) & (y <= y1))
    return keep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("centres")
    parser.add_argument("--cover-um", type=float, required=True)
    parser.add_argument("--sample-um", type=float, default=10.0)
    parser.add_argument("--candidate-um", type=float, default=20.0)
    parser.add_argument("--edge-um", type=float, default=15.0)
    parser.add_argument("--row-gap-um", type=float, default=15.0)
    args = parser.parse_args()

    core, macros, blockages, keepouts = read_boxes(args.boxes)

    # Sites to reach: the core outside the macros and placement blockages
    sx, sy = grid(core, args.sample_um, 0.0)
    keep = outside(sx, sy, macros + blockages)
    sx, sy = sx[keep], sy[keep]

    # Candidate centres: clear of macros, blockages and east_ready's cone
    cx, cy = grid(core, args.candidate_um, args.edge_um)
    keep = outside(cx, cy, keepouts)
    cx, cy = cx[keep], cy[keep]
    if len(cx) == 0 or len(sx) == 0:
        sys.exit("spare_sites: no sites or no candidates")

    def covering(indices):
        return (numpy.abs(cx[indices, None] - sx[None, :]) + numpy.abs(cy[indices, None] - sy[None, :])) \
            <= args.cover_um

    # Rows of centres across the band that the macro strips leave, each row
    # offset by half a pitch from the one below. A site between two rows is
    # then within half the pitch plus half the row spacing of a centre, and
    # a site at the band's edge within the pitch's half plus the edge gap.
    # Centres are moved to the nearest candidate, holes filled one centre at
    # a time, and centres that others make redundant are dropped.
    levels = numpy.unique(cy)
    spans = numpy.array([numpy.ptp(cx[cy == level]) for level in levels])
    band = levels[spans >= 0.5 * numpy.ptp(cx)]
    low, high = band.min(), band.max()
    left, right = cx.min(), cx.max()
    spacing = args.cover_um - args.row_gap_um - 5.0
    rows = int(numpy.ceil((high - low) / spacing)) + 1
    columns = int(numpy.ceil((right - left) / (2 * args.cover_um)))
    pitch = (right - left) / columns
    points = []
    for row in range(rows):
        y = low + row * (high - low) / (rows - 1)
        for column in range(columns + 1 - row % 2):
            points.append((left + (column + 0.5 * (row % 2)) * pitch, y))
    points = numpy.array(points)
    nearest = numpy.argmin(numpy.abs(cx[None, :] - points[:, 0, None])
                           + numpy.abs(cy[None, :] - points[:, 1, None]), axis=1)
    chosen = [int(index) for index in numpy.unique(nearest)]

    uncovered = ~covering(numpy.array(chosen)).any(axis=0)
    while uncovered.any():
        site = numpy.flatnonzero(uncovered)[0]
        reach = numpy.abs(cx - sx[site]) + numpy.abs(cy - sy[site]) <= args.cover_um
        if not reach.any():
            sys.exit(f"spare_sites: site at {sx[site]:.1f} {sy[site]:.1f} cannot be reached")
        options = numpy.flatnonzero(reach)
        gain = covering(options)[:, uncovered].sum(axis=1)
        pick = int(options[numpy.argmax(gain)])
        chosen.append(pick)
        uncovered &= ~covering(numpy.array([pick]))[0]
    for index in list(chosen):
        others = [item for item in chosen if item != index]
        if covering(numpy.array(others)).any(axis=0).all():
            chosen = others

    with open(args.centres, "w") as handle:
        for index in sorted(chosen, key=lambda item: (cy[item], cx[item])):
            handle.write(f"{cx[index]:.2f} {cy[index]:.2f}\n")
    print(f"spare_sites: {len(chosen)} centres reach {len(sx)} sample sites within {args.cover_um:.0f} um")


if __name__ == "__main__":
    main()
