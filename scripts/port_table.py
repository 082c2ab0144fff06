#!/usr/bin/env python3
# =============================================================================
# port_table.py : port slack of the view check as an RST table
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

COLUMNS = [("Ports", 28), ("Corner", 6), ("Setup", 8), ("Setup", 8), ("Setup", 6),
           ("Hold", 8), ("Hold", 8), ("Hold", 6)]
SECOND = ["", "", "views", "sign-off", "diff", "views", "sign-off", "diff"]


def cells(values):
    return "  ".join(f"{value:<{width}}" for value, (name, width) in zip(values, COLUMNS)).rstrip()


def slack(value):
    return "none" if value is None else f"{value:+.3f}"


def difference(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Writes the port groups of a view check as an RST table.")
    parser.add_argument("figures", help="port_slack.json of the view check")
    parser.add_argument("--title", required=True, help="title of the table directive")
    parser.add_argument("--indent", type=int, default=3)
    arguments = parser.parse_args()

    try:
        figures = json.loads(Path(arguments.figures).read_text())
        rows = {(row["group"], row["corner"], row["check"]): row for row in figures["rows"]}
        groups = figures["groups"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"port_table: {arguments.figures} not understood: {error}", file=sys.stderr)
        return 1
    corners = list(dict.fromkeys(row["corner"] for row in figures["rows"]))
    if not groups or not corners:
        print(f"port_table: {arguments.figures} holds no port groups", file=sys.stderr)
        return 1

    rule = "  ".join("=" * width for name, width in COLUMNS)
    lines = [f".. table:: {arguments.title}", "", rule, cells([name for name, width in COLUMNS]), cells(SECOND),
             rule]
    for group in groups:
        for corner in corners:
            values = [group, corner]
            for check in ("setup", "hold"):
                row = rows.get((group, corner, check))
                if row is None:
                    print(f"port_table: no {check} figure for {group} at {corner}", file=sys.stderr)
                    return 1
                values += [slack(row["views_ns"]), slack(row["signoff_ns"]), difference(row["difference_ps"])]
            lines.append(cells(values))
    lines.append(rule)
    indent = " " * arguments.indent
    print("\n".join(indent + line if line and not line.startswith("..") else line for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
