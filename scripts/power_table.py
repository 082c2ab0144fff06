#!/usr/bin/env python3
# =============================================================================
# power_table.py : power tables of several estimates side by side
# =============================================================================
"""Power by group or unit from per-instance tables, side by side.

Each table has one row per instance with the columns instance, cell and
total_w, and the power estimate adds group and unit. A table without them
takes both from the first table by instance name. The last column gives the
difference of the last table from the first.
"""

import argparse
import csv
import sys
from collections import defaultdict

PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        sys.exit(f"power_table: {path} has no instance, cell and total_w columns")
    return rows


def sums(rows, key, labels):
    total = defaultdict(float)
    for row in rows:
        name = row["instance"].replace("\\", "")
        if key in row:
            label = row[key]
        elif name in labels:
            label = labels[name]
        elif row["cell"].startswith(PHYSICAL):
            label = "physical"
        else:
            label = "unmatched"
        total[label] += float(row["total_w"])
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="NAME=FILE, the first one gives the groups")
    parser.add_argument("--by", choices=("group", "unit"), default="group")
    arguments = parser.parse_args()

    names, tables = [], []
    for entry in arguments.tables:
        name, _, path = entry.rpartition("=")
        names.append(name or path)
        tables.append(read_table(path))
    if arguments.by not in tables[0][0]:
        sys.exit(f"power_table: the first table has no {arguments.by} column")

    labels = {row["instance"].replace("\\", ""): row[arguments.by] for row in tables[0]}
    columns = [sums(rows, arguments.by, labels) for rows in tables]
    keys = sorted(set().union(*columns))

    width = max(12, *(len(name) for name in names))
    print(f"{arguments.by:16s}" + "".join(f"{name:>{width}s}" for name in names) + f"{'difference':>{width}s}")
    for key in keys + ["total"]:
        values = [sum(column.values()) if key == "total" else column.get(key, 0.0) for column in columns]
        line = f"{key:16s}" + "".join(f"{1e3 * value:{width}.3f}" for value in values)
        print(line + f"{1e3 * (values[-1] - values[0]):{width}.3f}")
    print("(mW)")


if __name__ == "__main__":
    main()
