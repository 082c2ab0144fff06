#!/usr/bin/env python3
# =============================================================================
# router_signoff.py : worst setup endpoints, router against sign-off
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def router_slacks(path):
    """Endpoint slacks that flow/endpoint_slack.tcl writes, worst first."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    slacks = {}
    ended = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("# end "):
            ended = int(line.split()[2])
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise TableError(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[0])
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed slack {fields[0]!r}")
        slacks.setdefault(fields[2], (slack, fields[1]))
    if ended is None or ended != len(slacks):
        raise TableError(f"{path} ends early")
    return slacks


def signoff_slacks(path):
    """Max-side endpoint slacks from sign-off's sta.tsv."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise TableError(f"{path}:{number}: unparsed slack line")
        try:
            slacks[fields[5]] = (float(fields[4]), fields[2].replace(" ", "_"))
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed slack {fields[4]!r}")
    if not slacks:
        raise TableError(f"{path} has no setup slack lines")
    return slacks


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def worst(slacks, count):
    return [name for name, _ in sorted(slacks.items(), key=lambda item: item[1][0])[:count]]


def short(endpoint):
    # Flops keep synthesis's type suffix in their names; their D pin is the usual endpoint
    return re.sub(r"\$_\w+_/D$", "", endpoint)


def rst_table(caption, header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    body = [rule, line(header), rule, *[line(row) for row in rows], rule]
    return "\n".join([f".. table:: {caption}", ""] + ["   " + text for text in body])


def main():
    parser = argparse.ArgumentParser(description="Worst setup endpoints in the router's final timing and in "
                                                 "sign-off's, side by side, as an RST table")
    parser.add_argument("--router", required=True, help="endpoint list of flow/endpoint_slack.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--caption", default="Worst setup endpoints, router and sign-off")
    parser.add_argument("--out", help="file for the table, besides the standard output")
    arguments = parser.parse_args()

    try:
        router = router_slacks(Path(arguments.router))
        signoff = signoff_slacks(Path(arguments.signoff) / "timing" / arguments.mode / arguments.corner / "sta.tsv")
    except TableError as error:
        print(f"router_signoff: {error}")
        return 1
    if len(router) < arguments.count:
        print(f"router_signoff: the router's list holds {len(router)} endpoints, fewer than {arguments.count}")
        return 1

    router_worst = worst(router, arguments.count)
    signoff_worst = worst(signoff, arguments.count)
    router_rank = {name: rank for rank, name in enumerate(worst(router, len(router)), 1)}
    signoff_rank = {name: rank for rank, name in enumerate(worst(signoff, len(signoff)), 1)}
    floor = max(slack for slack, _ in router.values())

    names = sorted(set(router_worst) | set(signoff_worst), key=lambda name: signoff.get(name, (float("inf"),))[0])
    rows = []
    for name in names:
        check = signoff.get(name, router.get(name))[1]
        cells = [short(name) if check == "setup" else f"{short(name)} ({check})"]
        for side, rank in ((signoff, signoff_rank), (router, router_rank)):
            cells += [f"{side[name][0]:+.3f}", str(rank[name])] if name in side else ["--", "--"]
        if name in router and name in signoff:
            cells.append(f"{(router[name][0] - signoff[name][0]) * 1000:+.0f} ps")
        else:
            cells.append("--")
        rows.append(cells)

    header = ["Endpoint", "Sign-off", "Rank", "Router", "Rank", "Difference"]
    lines = [rst_table(arguments.caption, header, rows), ""]
    lines.append(f"Slack is in ns at {arguments.corner} in {arguments.mode} mode, and the difference is the "
                 f"router's slack less sign-off's. The router's list holds its {len(router)} worst endpoints, "
                 f"the last at {floor:+.3f} ns.")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
