#!/usr/bin/env python3
# =============================================================================
# tree_trace.py : clock tree power by clock, level and unit
# =============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

CELL_HEADER = ["instance", "cell", "clock", "kind", "owner", "depth", "fanout", "wire_um", "downstream"]
TREE_KINDS = ("buffer", "gate", "inner_gate")


class DataError(Exception):
    pass


def read_cells(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != CELL_HEADER:
            raise DataError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CELL_HEADER):
                raise DataError(f"{path}:{number}: expected {len(CELL_HEADER)} fields, found {len(fields)}")
            row = dict(zip(CELL_HEADER, fields))
            if row["kind"] not in TREE_KINDS + ("flop", "sram"):
                raise DataError(f"{path}:{number}: unknown kind {row['kind']}")
            try:
                row["wire_um"] = float(row["wire_um"])
                row["fanout"] = int(row["fanout"])
            except ValueError:
                raise DataError(f"{path}:{number}: unreadable number")
            row["downstream"] = [item for item in row["downstream"].split(",") if item]
            rows.append(row)
    if not any(row["kind"] == "buffer" for row in rows):
        raise DataError(f"{path}: no tree buffers")
    return rows


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise DataError(f"{path}: no instance or total_w column in {header}")
        name_at, total_at = header.index("instance"), header.index("total_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise DataError(f"{path}:{number}: expected {len(header)} fields, found {len(fields)}")
            try:
                power[fields[name_at]] = float(fields[total_at])
            except ValueError:
                raise DataError(f"{path}:{number}: unreadable power")
    if not power:
        raise DataError(f"{path}: no instances")
    return power


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "top"


def group_of(row):
    """Group of a tree cell: clock, level and owner"""
    clock, kind, name = row["clock"], row["kind"], row["instance"]
    if kind == "gate":
        return (clock, "gates", "spare gates" if name.startswith("spare_") else "unit gates")
    if kind == "inner_gate":
        return (clock, "gates", "register-group gates")
    if row["owner"]:
        return (clock, "below gates", unit_of(row["owner"]))
    down = row["downstream"]
    if down and all(item.startswith("gate:spare_") for item in down):
        return (clock, "above gates", "spare gates only")
    if any(item.startswith("gate:spare_") for item in down):
        return (clock, "above gates", "shared with spare gates")
    return (clock, "above gates", "design only")


def summarize(rows, power):
    groups = defaultdict(lambda: {"cells": 0, "mw": 0.0, "wire_um": 0.0})
    sinks = defaultdict(int)
    missing = []
    for row in rows:
        if row["kind"] in ("flop", "sram"):
            level = "gated" if row["owner"] else "ungated"
            spare = "spare " if row["instance"].startswith("spare_") else ""
            sinks[(row["clock"], f"{level} {spare}{row['kind']}s")] += 1
            continue
        if row["instance"] not in power:
            missing.append(row["instance"])
            continue
        group = groups[group_of(row)]
        group["cells"] += 1
        group["mw"] += 1e3 * power[row["instance"]]
        group["wire_um"] += row["wire_um"]
    if missing:
        raise DataError(f"{len(missing)} tree cells have no power, first {missing[0]}")
    return groups, sinks


def main():
    parser = argparse.ArgumentParser(description="Clock tree power by clock, level and unit")
    parser.add_argument("--release", nargs=3, action="append", required=True,
                        metavar=("NAME", "CELLS", "POWER"), help="a release's tree cells and instance power")
    arguments = parser.parse_args()

    results = []
    try:
        for name, cells, power in arguments.release:
            for path in (cells, power):
                if not Path(path).is_file():
                    raise DataError(f"missing input {path}")
            results.append((name, *summarize(read_cells(cells), read_power(power))))
    except DataError as error:
        sys.exit(f"tree trace: {error}")

    names = [name for name, _, _ in results]
    keys = sorted({key for _, groups, _ in results for key in groups})
    width = 14
    print("Clock tree by clock, level and owner: cells, mW, wire um")
    print(f"{'clock':9} {'level':12} {'owner':24}" + "".join(f"{name:>{3 * width}}" for name in names))
    totals = {name: [0, 0.0, 0.0] for name in names}
    for key in keys:
        line = f"{key[0]:9} {key[1]:12} {key[2]:24}"
        for name, groups, _ in results:
            group = groups.get(key, {"cells": 0, "mw": 0.0, "wire_um": 0.0})
            line += f"{group['cells']:>{width}d}{group['mw']:>{width}.3f}{group['wire_um']:>{width}.0f}"
            totals[name][0] += group["cells"]
            totals[name][1] += group["mw"]
            totals[name][2] += group["wire_um"]
        print(line)
    print(f"{'total':47}" + "".join(f"{totals[name][0]:>{width}d}{totals[name][1]:>{width}.3f}"
                                      f"{totals[name][2]:>{width}.0f}" for name in names))
    print()
    print("Clock sinks")
    sink_keys = sorted({key for _, _, sinks in results for key in sinks})
    for key in sink_keys:
        print(f"{key[0]:9} {key[1]:36}" + "".join(f"{sinks.get(key, 0):>{width}d}" for _, _, sinks in results))


if __name__ == "__main__":
    main()
