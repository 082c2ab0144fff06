#!/usr/bin/env python3
# =============================================================================
# eco2_estimate_table.py : ECO 2 path estimates by candidate set
# =============================================================================
"""Tables the worst path through each new or changed pin and through the
kept loads of each fixed source net, for release 2.3 as it stands and for
each candidate set of spares, from the timing reports of
flow/eco2_estimate.tcl. A candidate meets the budgets when every setup slack
is at least the setup goal and every hold slack at least the hold margin,
at both corners, on the new paths and the existing ones alike. A folder
'routed' beside the candidates, from the same script on the routed layout,
adds the routed figures of the candidate with the same list and every
endpoint that lost slack against release 2.3."""

import argparse
import re
import sys
from pathlib import Path

SETUP_GOAL_NS = 0.050
HOLD_MARGIN_NS = 0.050
LOSS_SHOWN_NS = 0.020
CHECKS = [("slow", "max"), ("slow", "min"), ("fast", "max"), ("fast", "min")]


class ReportError(Exception):
    pass


def read_report(path):
    """Blocks of 'name scene delay' with the paths of each. A block with no
    path holds an empty list."""
    text = Path(path).read_text()
    if not text.strip():
        raise ReportError(f"{path} is empty")
    rows = {}
    block = None
    lines = []
    for number, line in enumerate(text.splitlines() + ["@@ end"], 1):
        if line.startswith("@@ "):
            if block:
                rows[block] = parse_paths("\n".join(lines), path, block)
            words = line.split()
            if words[1:] == ["end"]:
                break
            if len(words) != 5:
                raise ReportError(f"{path}:{number}: cannot read the block title '{line}'")
            block = tuple(words[2:5])
            if block in rows:
                raise ReportError(f"{path}:{number}: block {' '.join(block)} appears twice")
            lines = []
        elif block is None and line.strip():
            raise ReportError(f"{path}:{number}: text before the first block")
        else:
            lines.append(line)
    return rows


def parse_paths(text, path, block):
    if not text.strip() or "No paths found" in text or text.strip() == "No kept loads":
        return []
    pieces = re.split(r"(?m)^(?=Startpoint:)", text)
    if pieces[0].strip():
        raise ReportError(f"{path}: block {' '.join(block)} has text before its first path")
    return [parse_path(piece, path, block) for piece in pieces[1:]]


def parse_path(text, path, block):
    start = re.search(r"Startpoint:\s+(\S+)", text)
    end = re.search(r"Endpoint:\s+(\S+)", text)
    slack = re.findall(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    check = re.search(r"^\s*(-?[0-9.]+)\s+.*\b(library setup time|library hold time|library recovery time|"
                      r"library removal time|clock gating setup time|clock gating hold time)", text, re.M)
    latencies = re.findall(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay", text, re.M)
    if not (start and end) or len(slack) != 1:
        raise ReportError(f"{path}: cannot read a path of block {' '.join(block)} from:\n{text[:400]}")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack": float(slack[0][0]),
        "check": check.group(2).replace("library ", "").replace(" time", "") if check else "?",
        "launch": float(latencies[0][0]) if latencies else None,
        "capture": float(latencies[1][0]) if len(latencies) > 1 else None,
    }


def worst(paths):
    """The report gives each path group its own paths, so the worst path of
    a block may be any of them."""
    return min(paths, key=lambda path: path["slack"]) if paths else None


def read_sources(path):
    """Fixed source nets of a list: name, driver, kept loads, added pins."""
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        sources[words[0]] = {"driver": words[1], "kept": int(words[2]), "added": words[3].split(",")}
    if not sources:
        raise ReportError(f"{path} names no fixed source net")
    return sources


def read_endpoints(path):
    rows = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line == "# end":
            ended = True
            continue
        if line.startswith("#"):
            continue
        words = line.split("\t")
        if ended or len(words) != 5 or words[1] not in ("max", "min"):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        rows[(words[0], words[1], words[3])] = (float(words[2]), words[4])
    if not ended:
        raise ReportError(f"{path} is cut short")
    return rows


def source_blocks(rows, sources, path):
    """Every fixed source net must have a block at each corner and check,
    with paths unless it keeps no load."""
    for name, source in sources.items():
        for scene, delay in CHECKS:
            if (name, scene, delay) not in rows:
                raise ReportError(f"{path} lacks source net {name} at {scene} {delay}")
            if source["kept"] and not rows[(name, scene, delay)] and delay == "max":
                raise ReportError(f"{path}: no setup path through the kept loads of {name} at {scene}")
    extra = {key[0] for key in rows} - set(sources)
    if extra:
        raise ReportError(f"{path} has blocks of nets that are not source nets: {', '.join(sorted(extra))}")
    return rows


def fmt(value):
    return "     -" if value is None else f"{value:+6.3f}"


def check_name(path, delay):
    if path:
        return path["check"]
    return "setup" if delay == "max" else "hold"


def print_pins(before, after, routed=None):
    heading = f"{'pin':34s} {'corner':6s} {'check':18s} {'launch':>6s} {'capture':>7s} {'2.3':>6s} {'est.':>6s}"
    print(heading + (f" {'routed':>6s}" if routed is not None else "") + "  start -> end")
    for key in sorted(after):
        pin, scene, delay = key
        path, old = worst(after[key]), worst(before.get(key, []))
        routed_column = ""
        if routed is not None:
            if key not in routed:
                raise ReportError(f"the routed report lacks {' '.join(key)}")
            routed_column = " " + fmt(worst(routed[key]) and worst(routed[key])["slack"])
        if path is None:
            print(f"{pin:34s} {scene:6s} {'-':18s} {'':6s} {'':7s} {fmt(old and old['slack'])} {'  none'}"
                  f"{routed_column}  no path")
            continue
        print(f"{pin:34s} {scene:6s} {path['check']:18s} {fmt(path['launch'])} {fmt(path['capture']):>7s} "
              f"{fmt(old and old['slack'])} {fmt(path['slack'])}{routed_column}  {path['start']} -> {path['end']}")


def print_sources(sources, before, after, routed=None):
    print(f"{'source net':28s} {'kept':>4s} {'added':>5s} {'corner':6s} {'check':6s} {'2.3':>6s} {'est.':>6s} "
          f"{'change':>6s}" + (f" {'routed':>6s}" if routed is not None else "") + "  worst endpoint after the edit")
    for name, source in sources.items():
        for scene, delay in CHECKS:
            key = (name, scene, delay)
            old, new = worst(before[key]), worst(after[key])
            change = new["slack"] - old["slack"] if old and new else None
            routed_column = ""
            if routed is not None:
                routed_column = " " + fmt(worst(routed[key]) and worst(routed[key])["slack"])
            where = new["end"] if new else ("no kept loads" if not source["kept"] else "no path")
            print(f"{name:28s} {source['kept']:4d} {len(source['added']):5d} {scene:6s} "
                  f"{check_name(new or old, delay)[:6]:6s} {fmt(old and old['slack'])} {fmt(new and new['slack'])} "
                  f"{fmt(change)}{routed_column}  {where}")


def endpoints_through(sources, rows):
    """Worst slack of each endpoint through any source net's kept loads."""
    found = {}
    for (name, scene, delay), paths in rows.items():
        for path in paths:
            key = (scene, delay, path["end"])
            if key not in found or path["slack"] < found[key][0]:
                found[key] = (path["slack"], name)
    return found


def print_endpoints(before, after, routed=None, limit=20):
    """Endpoints reached through the source nets, slow setup and fast hold,
    worst after the edit first."""
    print(f"{'endpoint':52s} {'corner':6s} {'check':6s} {'2.3':>6s} {'est.':>6s} {'change':>6s}"
          + (f" {'routed':>6s}" if routed is not None else "") + "  through")
    for scene, delay in (("slow", "max"), ("fast", "min")):
        keys = sorted((key for key in after if key[:2] == (scene, delay)), key=lambda key: after[key][0])
        for key in keys[:limit]:
            new, name = after[key]
            old = before.get(key, (None, None))[0]
            change = new - old if old is not None else None
            routed_column = "" if routed is None else " " + fmt(routed.get(key, (None, None))[0])
            print(f"{key[2]:52s} {scene:6s} {'setup' if delay == 'max' else 'hold':6s} {fmt(old)} {fmt(new)} "
                  f"{fmt(change)}{routed_column}  {name}")


def budget_worst(rows):
    result = {"max": None, "min": None}
    for (name, scene, delay), paths in rows.items():
        path = worst(paths)
        if path and (result[delay] is None or path["slack"] < result[delay][0]):
            result[delay] = (path["slack"], name, scene)
    return result


def candidate(folder, label):
    directory = folder / label
    names = {
        "before": directory / "before.rpt",
        "after": directory / f"{label}.rpt",
        "sources": directory / f"{label}.sources.txt",
        "sources_before": directory / f"{label}.sources_before.rpt",
        "sources_after": directory / f"{label}.sources.rpt",
        "endpoints": directory / "before.endpoints.tsv",
    }
    missing = [str(path) for path in names.values() if not path.exists()]
    if missing:
        raise ReportError(f"{label} lacks {', '.join(missing)}")
    sources = read_sources(names["sources"])
    return {
        "label": label,
        "list": (folder / f"{label}.txt").read_text() if (folder / f"{label}.txt").exists() else None,
        "before": read_report(names["before"]),
        "after": read_report(names["after"]),
        "sources": sources,
        "sources_before": source_blocks(read_report(names["sources_before"]), sources, names["sources_before"]),
        "sources_after": source_blocks(read_report(names["sources_after"]), sources, names["sources_after"]),
        "endpoints": read_endpoints(names["endpoints"]),
    }


def routed_layout(folder, runs):
    names = {
        "list": folder / "routed.list.txt",
        "pins": folder / "routed.rpt",
        "sources": folder / "routed.sources.txt",
        "source_paths": folder / "routed.sources.rpt",
        "endpoints": folder / "routed.endpoints.tsv",
    }
    missing = [str(path) for path in names.values() if not path.exists()]
    if missing:
        raise ReportError(f"the routed layout lacks {', '.join(missing)}")
    text = names["list"].read_text()
    matches = [run for run in runs if run["list"] == text]
    if len(matches) != 1:
        raise ReportError(f"{len(matches)} candidates have the routed layout's edit list, not one")
    run = matches[0]
    sources = read_sources(names["sources"])
    if sources != run["sources"]:
        raise ReportError(f"the routed layout's source nets differ from those of {run['label']}")
    pins = read_report(names["pins"])
    source_paths = source_blocks(read_report(names["source_paths"]), sources, names["source_paths"])
    endpoints = read_endpoints(names["endpoints"])

    print(f"Routed layout of {run['label']}: new and changed paths, release 2.3, estimated and routed")
    print_pins(run["before"], run["after"], pins)
    print()
    print(f"Routed layout of {run['label']}: fixed source nets, release 2.3, estimated and routed")
    print_sources(sources, run["sources_before"], run["sources_after"], source_paths)
    print()
    print(f"Routed layout of {run['label']}: endpoints through the fixed source nets, release 2.3, estimated "
          f"and routed ('-' where the routed layout has the endpoint outside its worst few of every net)")
    print_endpoints(endpoints_through(sources, run["sources_before"]), endpoints_through(sources, run["sources_after"]),
                    endpoints_through(sources, source_paths))
    print()
    print(f"Routed layout of {run['label']}: endpoints that lost {LOSS_SHOWN_NS * 1000:.0f} ps or more "
          f"against release 2.3, or came within the window (setup 1 ns, hold 0.5 ns)")
    print(f"{'endpoint':52s} {'corner':6s} {'check':6s} {'2.3':>7s} {'routed':>6s} {'change':>6s}  startpoint")
    before = run["endpoints"]
    losses = []
    for key, (slack, start) in endpoints.items():
        scene, delay, end = key
        window = 1.0 if delay == "max" else 0.5
        old = before[key][0] if key in before else None
        if old is None or old - slack >= LOSS_SHOWN_NS:
            losses.append((slack, key, old, start, window))
    for slack, (scene, delay, end), old, start, window in sorted(losses, key=lambda row: (row[1][1], row[0])):
        old_text = fmt(old) if old is not None else f">{window:+.3f}"
        change = fmt(slack - old) if old is not None else "     -"
        print(f"{end:52s} {scene:6s} {'setup' if delay == 'max' else 'hold':6s} {old_text:>7s} {fmt(slack)} "
              f"{change}  {start}")
    if not losses:
        print("none")
    pins, existing = budget_worst(pins), budget_worst(source_paths)
    if None in (pins["max"], pins["min"], existing["max"], existing["min"]):
        raise ReportError("the routed layout has no setup or no hold path at all")
    return run["label"], pins, existing


def at(entry):
    return f"{fmt(entry and entry[0]):>7s} {entry[1] + ' ' + entry[2] if entry else '-':34s}"


SUMMARY_HEADING = (f"{'sets':16s} {'setup':>7s} {'at':34s} {'hold':>7s} {'at':34s} {'setup':>7s} {'through':34s} "
                   f"{'hold':>7s} {'through':34s} budgets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the estimate runs")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    labels = sorted(path.name for path in folder.glob("sets_*") if path.is_dir())
    if not labels:
        print(f"eco2 estimate: no candidate runs in {folder}")
        sys.exit(1)
    runs = []
    failed = False
    for label in labels:
        try:
            runs.append(candidate(folder, label))
        except ReportError as error:
            print(f"eco2 estimate: {error}")
            failed = True

    summary = []
    for run in runs:
        print(f"Candidate {run['label']}: worst path through each pin, release 2.3 and estimated after the edit")
        print_pins(run["before"], run["after"])
        print()
        print(f"Candidate {run['label']}: worst existing path through the kept loads of each fixed source net, "
              f"release 2.3 and estimated with the added pins")
        print_sources(run["sources"], run["sources_before"], run["sources_after"])
        print()
        print(f"Candidate {run['label']}: endpoints through the fixed source nets, worst estimated first")
        print_endpoints(endpoints_through(run["sources"], run["sources_before"]),
                        endpoints_through(run["sources"], run["sources_after"]))
        print()
        changed, existing = budget_worst(run["after"]), budget_worst(run["sources_after"])
        slacks = [entry[0] for entry in (changed["max"], existing["max"]) if entry]
        holds = [entry[0] for entry in (changed["min"], existing["min"]) if entry]
        meets = (changed["max"] and changed["min"] and min(slacks) >= SETUP_GOAL_NS
                 and min(holds) >= HOLD_MARGIN_NS)
        summary.append((run["label"], changed["max"], changed["min"], existing["max"], existing["min"], meets))

    print("Candidates: worst of the new and changed paths, and of the existing paths through fixed source nets")
    print(SUMMARY_HEADING)
    for label, setup, hold, existing_setup, existing_hold, meets in summary:
        print(f"{label:16s} {at(setup)} {at(hold)} {at(existing_setup)} {at(existing_hold)} "
              f"{'met' if meets else 'missed'}")
    for path in sorted(folder.glob("sets_*.unmapped")):
        print(f"{path.stem:16s} not mapped: {path.read_text().strip()}")

    if (folder / "routed").is_dir():
        print()
        try:
            label, pins, existing = routed_layout(folder / "routed", runs)
            meets = (min(pins["max"][0], existing["max"][0]) >= SETUP_GOAL_NS
                     and min(pins["min"][0], existing["min"][0]) >= HOLD_MARGIN_NS)
            print()
            print("Routed layout: worst of the new and changed paths, and of the existing paths through fixed "
                  "source nets")
            print(SUMMARY_HEADING)
            print(f"{'routed ' + label:16s} {at(pins['max'])} {at(pins['min'])} {at(existing['max'])} "
                  f"{at(existing['min'])} {'met' if meets else 'missed'}")
        except ReportError as error:
            print(f"eco2 estimate: {error}")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
