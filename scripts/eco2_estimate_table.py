#!/usr/bin/env python3
# =============================================================================
# eco2_estimate_table.py : ECO 2 path estimates by candidate set
# =============================================================================
"""Tables the worst path through each new or changed pin, for release 2.3
as it stands and for each candidate pair of spare sets, from the timing
reports of flow/eco2_estimate.tcl. A candidate meets the budgets when every
setup slack is at least the setup goal and every hold slack at least the
hold margin, at both corners."""

import argparse
import re
import sys
from pathlib import Path

SETUP_GOAL_NS = 0.050
HOLD_MARGIN_NS = 0.050


def read_report(path):
    """Blocks of 'pin scene delay' with their worst path."""
    rows = {}
    block = None
    text = []
    for line in list(Path(path).read_text().splitlines()) + ["@@ end"]:
        if line.startswith("@@ "):
            if block:
                rows[block] = parse_path("\n".join(text))
            words = line.split()
            block = tuple(words[2:5]) if len(words) >= 5 else None
            text = []
        else:
            text.append(line)
    return rows


def parse_path(text):
    if "No paths found" in text or not text.strip():
        return None
    start = re.search(r"Startpoint:\s+(\S+)", text)
    end = re.search(r"Endpoint:\s+(\S+)", text)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    check = re.search(r"^\s*(-?[0-9.]+)\s+.*\b(library setup time|library hold time|library recovery time|"
                      r"library removal time|clock gating setup time|clock gating hold time)", text, re.M)
    latencies = re.findall(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay", text, re.M)
    if not (start and end and slack):
        raise ValueError(f"cannot read a path from:\n{text[:400]}")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack": float(slack.group(1)),
        "check": check.group(2).replace("library ", "").replace(" time", "") if check else "?",
        "launch": float(latencies[0][0]) if latencies else None,
        "capture": float(latencies[1][0]) if len(latencies) > 1 else None,
    }


def fmt(value):
    return "     -" if value is None else f"{value:+6.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the estimate runs")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    candidates = sorted(path for path in folder.glob("sets_*") if path.is_dir())
    if not candidates:
        print(f"eco2 estimate: no candidate runs in {folder}")
        sys.exit(1)
    summary = []
    failed = False
    for candidate in candidates:
        label = candidate.name
        before_path, after_path = candidate / "before.rpt", candidate / f"{label}.rpt"
        if not before_path.exists() or not after_path.exists():
            print(f"eco2 estimate: {label} lacks its reports")
            failed = True
            continue
        before, after = read_report(before_path), read_report(after_path)
        print(f"Candidate {label}: worst path through each pin, release 2.3 and estimated after the edit")
        print(f"{'pin':34s} {'corner':6s} {'check':18s} {'launch':>6s} {'capture':>7s} {'2.3':>6s} {'est.':>6s}  "
              f"start -> end")
        worst = {"max": None, "min": None}
        for key in sorted(after):
            pin, scene, delay = key
            path = after[key]
            old = before.get(key)
            if path is None:
                print(f"{pin:34s} {scene:6s} {'-':18s} {'':6s} {'':7s} {fmt(old and old['slack'])} {'  none'}  no path")
                continue
            print(f"{pin:34s} {scene:6s} {path['check']:18s} {fmt(path['launch'])} {fmt(path['capture']):>7s} "
                  f"{fmt(old and old['slack'])} {fmt(path['slack'])}  {path['start']} -> {path['end']}")
            if worst[delay] is None or path["slack"] < worst[delay][0]:
                worst[delay] = (path["slack"], pin, scene)
        setup, hold = worst["max"], worst["min"]
        meets = setup and hold and setup[0] >= SETUP_GOAL_NS and hold[0] >= HOLD_MARGIN_NS
        summary.append((label, setup, hold, meets))
        print()
    print("Candidates")
    print(f"{'sets':16s} {'worst setup':>11s} {'at':34s} {'worst hold':>10s} {'at':34s} budgets")
    for label, setup, hold, meets in summary:
        print(f"{label:16s} {fmt(setup and setup[0]):>11s} {setup[1] + ' ' + setup[2] if setup else '-':34s} "
              f"{fmt(hold and hold[0]):>10s} {hold[1] + ' ' + hold[2] if hold else '-':34s} "
              f"{'met' if meets else 'missed'}")
    for path in sorted(folder.glob("sets_*.unmapped")):
        print(f"{path.stem:16s} not mapped: {path.read_text().strip()}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
