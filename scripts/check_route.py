#!/usr/bin/env python3
# =============================================================================
# check_route.py : placement and global route gates, detailed route result
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Detailed routing starts only from a global route that is nearly met: setup
# within 5% of the period at the slow corner, as at placement (-0.36 ns at
# 7.27 ns, --setup-limit for another period), and hold met at both corners
# but for a few picoseconds
SETUP_WNS_LIMIT_NS = -0.36
HOLD_WNS_LIMIT_NS = -0.02
CORNERS = ("slow", "fast")


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def check_global(summary_path, log_path, setup_limit, allowed_edges=0):
    problems = []
    log = Path(log_path).read_text()
    if not re.search(r"Routed nets: \d+", log):
        problems.append("the log holds no finished global route")

    # The global route stops with an error on overflow unless congestion is
    # allowed, in which case it writes the congested edges to its report
    overflow = 0
    congestion = Path(summary_path).parent / "congestion.rpt"
    if congestion.exists():
        overflow = len(re.findall(r"violation type", congestion.read_text(), re.I)) or "?"
        if overflow == "?" or overflow > allowed_edges:
            problems.append(f"congestion left in {congestion} ({overflow} edges)")

    figures = read_summary(summary_path)
    rows = []
    for corner in CORNERS:
        for check, limit in (("setup", setup_limit), ("hold", HOLD_WNS_LIMIT_NS)):
            if check == "setup" and corner == "fast":
                continue
            name = f"{check}_wns_{corner}_ns"
            if name not in figures:
                problems.append(f"{name} missing from {summary_path}")
                continue
            value = float(figures[name])
            rows.append(f"{check} WNS {corner} {value:+.3f} ns (limit {limit:+.2f})")
            if value < limit:
                problems.append(f"{check} WNS at the {corner} corner {value:+.3f} ns")

    print(f"global route: overflow {overflow}, " + ", ".join(rows))
    return problems


def check_placed(report_path, setup_limit):
    problems = []
    match = re.search(r"^worst slack max (\S+)", Path(report_path).read_text(), re.M)
    if not match:
        return [f"{report_path} holds no worst slack"]
    value = float(match.group(1))
    print(f"placement: setup WNS slow {value:+.3f} ns (limit {setup_limit:+.2f})")
    if value < setup_limit:
        problems.append(f"setup WNS at placement {value:+.3f} ns")
    return problems


def check_detail(log_path, drc_path):
    problems = []
    log = Path(log_path).read_text()
    counts = re.findall(r"Number of violations = (\d+)", log)
    if not counts:
        problems.append("the log holds no violation count")
    elif int(counts[-1]) > 0:
        problems.append(f"{counts[-1]} violations left")

    drc = Path(drc_path)
    if not drc.exists():
        problems.append(f"{drc_path} is missing")
        markers = "?"
    else:
        markers = len(re.findall(r"violation type", drc.read_text(), re.I))
        if markers:
            problems.append(f"{markers} markers in {drc_path}")
    print(f"detailed route: {counts[-1] if counts else '?'} violations, {markers} markers in the report")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["placed", "global", "detail"])
    parser.add_argument("first", help="timing report (placed), summary (global) or log (detail)")
    parser.add_argument("second", nargs="?", help="log (global) or violation report (detail)")
    parser.add_argument("--setup-limit", type=float, default=SETUP_WNS_LIMIT_NS)
    parser.add_argument("--allowed-edges", type=int, default=0,
                        help="congested edges that the first global route may leave (global)")
    args = parser.parse_args()

    try:
        if args.stage == "placed":
            problems = check_placed(args.first, args.setup_limit)
        elif args.second is None:
            problems = [f"the {args.stage} check needs two files"]
        elif args.stage == "global":
            problems = check_global(args.first, args.second, args.setup_limit, args.allowed_edges)
        else:
            problems = check_detail(args.first, args.second)
    except OSError as error:
        problems = [str(error)]

    for problem in problems:
        print(f"FAIL  {problem}")
    label = "placement check" if args.stage == "placed" else f"{args.stage} route check"
    print(f"{label} {'failed' if problems else 'passed'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
