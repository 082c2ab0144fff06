#!/usr/bin/env python3
# =============================================================================
# trace_paths.py : core_clk spread and east_ready slack by cause
# =============================================================================

import argparse
import os
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCRIPT = Path(__file__).with_name("trace_clock.tcl")
GROUP_GATE = ("u_gate", "_gate")
DOWNSIZED = {"16": "8", "4": "2", "2": "1"}


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def complete(table):
    if not table.is_file():
        return False
    lines = table.read_text().splitlines()
    return bool(lines) and lines[-1] == "end"


def trace(name, signoff, arguments):
    table = arguments.out / f"{name}.tsv"
    if arguments.reuse and complete(table):
        return table
    environment = dict(os.environ, TRACE_SIGNOFF=str(signoff), TRACE_SDC=arguments.sdc,
                       TRACE_TABLE=str(table), TRACE_CORNER=arguments.corner)
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "-exit", str(SCRIPT)]
    log = arguments.out / f"{name}.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"trace_paths: {name}: timed out after {arguments.timeout} s, see {log}")
    if status != 0 or not complete(table):
        sys.exit(f"trace_paths: {name}: trace failed (exit {status}), see {log}")
    return table


# -----------------------------------------------------------------------------
# One run's trace
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, name, table):
        self.name = name
        self.nodes = {}
        self.sinks = {}
        self.leaves = []
        self.east = []
        self.points = defaultdict(list)
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "run":
                self.worst, self.period, self.uncertainty = map(float, fields[4:7])
            elif kind == "node":
                name_, master, role, parent = fields[1:5]
                entered, left, early, late = map(float, fields[5:9])
                self.nodes[name_] = dict(master=master, role=role, parent=parent, entered=entered, left=left,
                                         early=early, late=late, fanout=int(fields[9]), load=float(fields[10]))
            elif kind == "sink":
                self.sinks[fields[1]] = dict(parent=fields[2], mid=float(fields[3]), early=float(fields[4]),
                                             late=float(fields[5]), fanout=int(fields[6]), load=float(fields[7]))
            elif kind == "leaf":
                self.leaves.append(fields[1])
            elif kind == "reference":
                self.reference = dict(pin=fields[1], mid=float(fields[2]), early=float(fields[3]),
                                      late=float(fields[4]))
            elif kind == "tree":
                self.repeaters, self.depth, self.tree_loads = map(int, fields[2:5])
            elif kind == "cone":
                self.cone_cells, self.cone_endpoints = map(int, fields[2:4])
            elif kind == "east":
                values = list(map(float, fields[3:16]))
                keys = ("slack", "reference", "input_delay", "port", "buffer", "cells", "wires", "data",
                        "capture", "uncertainty", "crpr", "setup", "required")
                row = dict(zip(keys, values), rank=int(fields[1]), endpoint=fields[2],
                           stages=int(fields[16]), repeaters=int(fields[17]), widest=int(fields[18]))
                self.east.append(row)
            elif kind == "point":
                self.points[int(fields[1])].append((fields[2], fields[3], float(fields[4])))
        self.chains = {}
        self.paths = {}

    def chain(self, node):
        if node == "core_clk" or node not in self.nodes:
            return []
        if node not in self.chains:
            self.chains[node] = self.chain(self.nodes[node]["parent"]) + [node]
        return self.chains[node]

    def level_of(self, node):
        return sum(self.nodes[step]["role"] == "gate" for step in self.chain(node))

    def path(self, sink):
        if sink not in self.paths:
            self.paths[sink] = self.make_path(sink)
        return self.paths[sink]

    def make_path(self, sink):
        cells = self.chain(self.sinks[sink]["parent"])
        gates = [cell for cell in cells if self.nodes[cell]["role"] == "gate"]
        roles = Counter(self.nodes[cell]["role"] for cell in cells)
        split = {"ungated": self.sinks[sink]["mid"], "gates": 0.0, "inverters": 0.0, "buffers": 0.0,
                 "wires": 0.0}
        if gates:
            first = cells.index(gates[0])
            split["ungated"] = self.nodes[gates[0]]["entered"]
            previous = self.nodes[gates[0]]["entered"]
            for cell in cells[first:]:
                node = self.nodes[cell]
                split["wires"] += node["entered"] - previous
                key = {"gate": "gates", "inverter": "inverters", "buffer": "buffers"}.get(node["role"], "buffers")
                split[key] += node["left"] - node["entered"]
                previous = node["left"]
            split["wires"] += self.sinks[sink]["mid"] - previous
        types = {"buffer": 0.0, "inverter": 0.0, "gate": 0.0, "wire": 0.0}
        previous = 0.0
        for cell in cells:
            node = self.nodes[cell]
            types["wire"] += node["entered"] - previous
            types[node["role"] if node["role"] in types else "buffer"] += node["left"] - node["entered"]
            previous = node["left"]
        types["wire"] += self.sinks[sink]["mid"] - previous
        leaf_stage = self.sinks[sink]["mid"] - self.nodes[cells[-1]]["entered"] if cells else 0.0
        behind = [cell for cell in cells[cells.index(gates[0]) + 1:]] if gates else []
        return dict(cells=cells, gates=gates, level=len(gates), inverters=roles["inverter"],
                    buffers=roles["buffer"], branch_inverters=sum(self.nodes[c]["role"] == "inverter" for c in behind),
                    branch_buffers=sum(self.nodes[c]["role"] == "buffer" for c in behind), split=split,
                    types=types, leaf_stage=leaf_stage,
                    leaf=self.sinks[sink]["parent"])


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(caption, header, rows):
    columns = list(zip(*([line for line in header] + rows)))
    widths = [max(len(str(cell)) for cell in column) + 2 for column in columns]
    rule = "  ".join("=" * (width - 2) for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule]
    for line in header:
        lines.append("   " + "  ".join(str(cell).ljust(width - 2) for cell, width in zip(line, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width - 2) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def f3(value):
    return f"{value:.3f}"


def signed(value):
    return f"{0.0 if abs(value) < 0.0005 else value:+.3f}"


def spread(values):
    return (min(values), statistics.fmean(values), max(values)) if values else (0.0, 0.0, 0.0)


def short(pin):
    return pin.split("$")[0]


def east_tables(runs):
    out = []
    for run in runs:
        rows = []
        for row in run.east:
            sink = row["endpoint"].rsplit("/", 1)[0] + "/CLK"
            path = run.path(sink)
            rows.append([short(row["endpoint"]), signed(row["slack"]), f3(row["reference"]),
                         f3(row["port"] + row["buffer"]), f3(row["cells"]), f3(row["wires"]), f3(row["data"]),
                         f3(row["capture"]), f3(row["setup"]), f"{path['level']} / {path['inverters']} / {path['buffers']}",
                         f"{row['stages']} / {row['repeaters']} / {row['widest']}"])
        constants = {(row["input_delay"], row["uncertainty"], round(row["crpr"], 4)) for row in run.east}
        out.append((run.name, constants, table(
            f"Ten worst east_ready setup endpoints, slow corner, {run.name}",
            [["Endpoint", "Slack", "Reference", "Port and", "Logic", "Wires", "Data", "Capture", "Setup",
              "Capture path", "Data cells"],
             ["", "(ns)", "late (ns)", "buffer (ns)", "(ns)", "(ns)", "(ns)", "early (ns)", "(ns)",
              "gates/inv/buf", "all/rep/fanout"]], rows)))
    return out


def east_summary(runs, endpoint):
    def figures(run, rows):
        def mean(key):
            return statistics.fmean(row[key] for row in rows)
        mids = [run.sinks[row["endpoint"].rsplit("/", 1)[0] + "/CLK"]["mid"] for row in rows]
        skew = statistics.fmean(mids) - run.reference["mid"]
        return {
            "period": run.period,
            "input delay": -mean("input_delay"),
            "data path": -mean("data"),
            "  port and input buffer": -mean("port") - mean("buffer"),
            "  logic cells": -mean("cells"),
            "  wires": -mean("wires"),
            "capture early less reference late": mean("capture") - mean("reference"),
            "  reference, late": mean("reference"),
            "  capture, early": mean("capture"),
            "  nominal skew": skew,
            "  derates": mean("capture") - mean("reference") - skew,
            "clock uncertainty": -mean("uncertainty"),
            "CRPR": mean("crpr"),
            "library setup": -mean("setup"),
            "slack": mean("slack"),
        }
    tables = []
    for label, pick in ((f"{short(endpoint)}", lambda run: [row for row in run.east if row["endpoint"] == endpoint]),
                        ("mean of the ten worst", lambda run: run.east)):
        chosen = [(run, pick(run)) for run in runs]
        if any(not rows for _, rows in chosen):
            continue
        values = [figures(run, rows) for run, rows in chosen]
        rows = []
        for key in values[0]:
            line = [key] + [signed(value[key]) for value in values]
            line += [signed(values[index + 1][key] - values[index][key]) for index in range(len(values) - 1)]
            rows.append(line)
        names = [run.name for run in runs]
        steps = [f"{names[index]} to {names[index + 1]}" for index in range(len(names) - 1)]
        tables.append(table(f"east_ready setup by component, {label} (ns)",
                            [["Component"] + names + steps], rows))
    return tables


def level_tables(runs):
    rows = []
    parts = []
    for run in runs:
        levels = defaultdict(list)
        for sink in run.sinks:
            levels[run.path(sink)["level"]].append(sink)
        every = [run.sinks[sink]["mid"] for sink in run.sinks]
        low, mean, high = spread(every)
        rows.append([run.name, "all", len(every), f3(low), f3(mean), f3(high), f3(high - low), "", "", "", "", ""])
        for level in sorted(levels):
            sinks = levels[level]
            low, mean, high = spread([run.sinks[sink]["mid"] for sink in sinks])
            paths = [run.path(sink) for sink in sinks]
            split = {key: statistics.fmean(path["split"][key] for path in paths) for key in paths[0]["split"]}
            rows.append(["", level, len(sinks), f3(low), f3(mean), f3(high), f3(high - low), f3(split["ungated"]),
                         f3(split["gates"]), f3(split["inverters"]), f3(split["buffers"]), f3(split["wires"])])
    parts.append(table("core_clk register arrival by gate level, slow corner (ns, mean of early and late)",
                       [["Run", "Gate", "Sinks", "Min", "Mean", "Max", "Spread", "Ungated", "Gates", "Inverters",
                         "Buffers", "Wires"],
                        ["", "levels", "", "", "", "", "", "tree", "", "behind", "behind", "behind"]], rows))
    return "\n".join(parts)


def histogram(runs, width=0.1):
    low = min(min(sink["mid"] for sink in run.sinks.values()) for run in runs)
    high = max(max(sink["mid"] for sink in run.sinks.values()) for run in runs)
    start = int(low / width) * width
    bins = []
    edge = start
    while edge <= high:
        bins.append(edge)
        edge += width
    rows = []
    for edge in bins:
        line = [f"{edge:.1f} to {edge + width:.1f}"]
        for run in runs:
            for level in (0, 1, 2):
                line.append(sum(1 for sink in run.sinks if edge <= run.sinks[sink]["mid"] < edge + width
                                and run.path(sink)["level"] == level))
        rows.append(line)
    header = [["Arrival (ns)"] + [run.name if level == 0 else "" for run in runs for level in (0, 1, 2)],
              [""] + [f"level {level}" for run in runs for level in (0, 1, 2)]]
    return table("core_clk register arrivals by bin and gate level, slow corner", header, rows)


def cell_tables(runs):
    rows = []
    for run in runs:
        counts = defaultdict(Counter)
        for name, node in run.nodes.items():
            level = run.level_of(name) - (node["role"] == "gate")
            key = node["role"] if node["role"] != "gate" else f"gate"
            counts[run.level_of(name) if node["role"] != "gate" else level + 1][key] += 1
        total = Counter()
        for level in sorted(counts):
            total.update(counts[level])
            rows.append([run.name if level == min(counts) else "", level, counts[level]["buffer"],
                         counts[level]["inverter"], counts[level]["gate"], counts[level]["other"],
                         sum(counts[level].values())])
        rows.append(["", "all", total["buffer"], total["inverter"], total["gate"], total["other"],
                     sum(total.values())])
    return table("core_clk tree cells by gate level and type (a gate is counted at the level it makes)",
                 [["Run", "Level", "Buffers", "Inverters", "Gates", "Other", "All"]], rows)


def stage_table(runs):
    rows = []
    for run in runs:
        by = defaultdict(list)
        for name, node in run.nodes.items():
            level = run.level_of(name) - (node["role"] == "gate")
            place = "gated" if level > 0 else "ungated"
            by[(place, node["role"])].append(node["left"] - node["entered"])
        for key in sorted(by):
            values = by[key]
            low, mean, high = spread(values)
            rows.append([run.name, key[0], key[1], len(values), f3(low), f3(mean), f3(high)])
    return table("Delay of one tree cell by type, slow corner (ns, input to output)",
                 [["Run", "Branch", "Type", "Cells", "Min", "Mean", "Max"]], rows)


def downsizing_tables(before, after):
    changed = {}
    for name, node in after.nodes.items():
        if name in before.nodes and before.nodes[name]["master"] != node["master"]:
            changed[name] = (before.nodes[name]["master"], node["master"])
    moves = defaultdict(list)
    for name, move in changed.items():
        moves[move].append((after.nodes[name]["left"] - after.nodes[name]["entered"])
                           - (before.nodes[name]["left"] - before.nodes[name]["entered"]))
    rows_moves = [[old, new, len(deltas), signed(statistics.fmean(deltas)), signed(max(deltas))]
                  for (old, new), deltas in sorted(moves.items())]
    only_after = sum(1 for name in after.nodes if name not in before.nodes)
    only_before = sum(1 for name in before.nodes if name not in after.nodes)
    levels = defaultdict(list)
    for sink in after.sinks:
        if sink not in before.sinks:
            continue
        path = after.path(sink)
        levels[path["level"]].append((sink, path))
    rows = []
    for level in sorted(levels):
        items = levels[level]
        deltas = [after.sinks[sink]["mid"] - before.sinks[sink]["mid"] for sink, _ in items]
        resized = [sum(1 for cell in path["cells"] if cell in changed) for _, path in items]
        cells = {cell for _, path in items for cell in path["cells"] if cell in changed}
        low, mean, high = spread(deltas)
        rows.append([level, len(items), f3(statistics.fmean(before.sinks[s]["mid"] for s, _ in items)),
                     f3(statistics.fmean(after.sinks[s]["mid"] for s, _ in items)), signed(low), signed(mean),
                     signed(high), f"{statistics.fmean(resized):.1f}", len(cells)])
    every = [after.sinks[s]["mid"] - before.sinks[s]["mid"] for s in after.sinks if s in before.sinks]
    low, mean, high = spread(every)
    rows.append(["all", len(every), f3(statistics.fmean(before.sinks[s]["mid"] for s in after.sinks if s in before.sinks)),
                 f3(statistics.fmean(after.sinks[s]["mid"] for s in after.sinks if s in before.sinks)),
                 signed(low), signed(mean), signed(high), "", len(changed)])
    first = table(f"Tree cells resized from {before.name} to {after.name} ({only_before} cells only in "
                  f"{before.name}, {only_after} only in {after.name})",
                  [["Before", "After", "Cells", "Cell delay", "Cell delay"],
                   ["", "", "", "change, mean", "change, max"]], rows_moves)
    second = table(f"Arrival change from {before.name} to {after.name} by gate level (ns)",
                   [["Level", "Sinks", f"Mean {before.name}", f"Mean {after.name}", "Change", "Change",
                     "Change", "Resized cells", "Resized cells"],
                    ["", "", "", "", "min", "mean", "max", "per path", "on paths"]], rows)
    return first + "\n" + second, changed


def gate_table(runs, match=None):
    rows = []
    names = sorted({name for run in runs for name, node in run.nodes.items() if node["role"] == "gate"})
    for name in names:
        if match and not match(name):
            continue
        line = [name.replace(".u_cell", "")]
        for run in runs:
            if name not in run.nodes:
                line += ["--", "--", "--", "--", "--"]
                continue
            direct = [sink for sink in run.sinks if (run.path(sink)["gates"] or [None])[-1] == name]
            above = len(run.chain(name)) - 1
            below = statistics.fmean(len(run.path(s)["cells"]) - len(run.chain(name)) for s in direct) if direct else 0
            mean = statistics.fmean(run.sinks[s]["mid"] for s in direct) if direct else 0
            line += [run.level_of(name), len(direct), f3(mean), above, f"{below:.1f}"]
        rows.append(line)
    header = [["Gate"] + [run.name if index == 0 else "" for run in runs for index in range(5)],
              [""] + ["level", "flops", "mean", "above", "below"] * len(runs)]
    return table("Clock gates: level, flops clocked directly, their mean arrival (ns) and tree cells above "
                 "the gate and below it to the flops (mean)", header, rows)


def regs_summary(runs):
    rows = []
    for run in runs:
        for prefix in ("u_regs.g_pilot", "u_regs.g_path"):
            gates = [name for name, node in run.nodes.items() if node["role"] == "gate" and name.startswith(prefix)]
            means = []
            flops = 0
            for gate in gates:
                direct = [s for s in run.sinks if (run.path(s)["gates"] or [None])[-1] == gate]
                flops += len(direct)
                if direct:
                    means.append(statistics.fmean(run.sinks[s]["mid"] for s in direct))
            low, mean, high = spread(means)
            rows.append([run.name, prefix + "[*]", len(gates), flops, f3(low), f3(mean), f3(high)])
    return table("Register file gates, grouped (ns)",
                 [["Run", "Gates", "Count", "Flops", "Min mean", "Mean", "Max mean"]], rows)


def extremes_table(runs):
    rows = []
    for run in runs:
        ordered = sorted(run.sinks, key=lambda sink: run.sinks[sink]["mid"])
        mean = statistics.fmean(run.sinks[s]["mid"] for s in ordered)
        for label, sink in (("earliest", ordered[0]), ("latest", ordered[-1])):
            path = run.path(sink)
            split = path["split"]
            rows.append([run.name, label, short(sink), f3(run.sinks[sink]["mid"]), path["level"],
                         f"{path['inverters']} / {path['buffers']}", f3(split["ungated"]), f3(split["gates"]),
                         f3(split["inverters"]), f3(split["buffers"]), f3(split["wires"]),
                         f"{run.sinks[sink]['fanout']} / {run.sinks[sink]['load']:.1f}"])
        rows.append([run.name, "mean", "", f3(mean), "", "", "", "", "", "", "", ""])
    return table("Earliest and latest core_clk registers by component, slow corner (ns)",
                 [["Run", "", "Register", "Arrival", "Gates", "Inv / buf", "Ungated", "Gates", "Inverters",
                   "Buffers", "Wires", "Leaf fanout"],
                  ["", "", "", "", "", "", "tree", "", "behind", "behind", "behind", "/ load (fF)"]], rows)


def covariance_share(parts, totals):
    mean = statistics.fmean(totals)
    variance = statistics.pvariance(totals)
    centre = statistics.fmean(parts)
    covariance = statistics.fmean((part - centre) * (total - mean) for part, total in zip(parts, totals))
    return covariance / variance if variance else 0.0


def shares(runs):
    # A part's share of the variance is its covariance with the arrival over
    # the variance, so the shares of parts that add up to the arrival add up
    # to one. A negative share is a part that the tree builder balanced.
    rows = []
    for index, run in enumerate(runs):
        sinks = list(run.sinks)
        totals = [run.sinks[sink]["mid"] for sink in sinks]
        paths = [run.path(sink) for sink in sinks]
        levels = defaultdict(list)
        for sink, path in zip(sinks, paths):
            levels[path["level"]].append(run.sinks[sink]["mid"])
        level_means = {level: statistics.fmean(values) for level, values in levels.items()}
        between = [level_means[path["level"]] for path in paths]
        line = [run.name, f"{statistics.pstdev(totals):.3f}",
                f"{100 * covariance_share(between, totals):.0f}%"]
        for key in ("buffer", "inverter", "gate", "wire"):
            line.append(f"{100 * covariance_share([path['types'][key] for path in paths], totals):.0f}%")
        line.append(f"{100 * covariance_share([path['leaf_stage'] for path in paths], totals):.0f}%")
        previous = runs[index - 1] if index else None
        if previous and all(sink in previous.sinks for sink in sinks):
            change = [run.sinks[sink]["mid"] - previous.sinks[sink]["mid"] for sink in sinks]
            line.append(f"{100 * covariance_share(change, totals):.0f}%")
        else:
            line.append("--")
        rows.append(line)
    return table("Shares of the variance of the core_clk arrival, slow corner",
                 [["Run", "Sigma", "Gate", "Buffers", "Inverters", "Gates", "Wires", "Leaf", "Change from"],
                  ["", "(ns)", "levels", "", "", "", "", "stage", "run before"]], rows)


def inverter_table(runs):
    counts = sorted({run.path(sink)["inverters"] for run in runs for sink in run.sinks})
    rows = []
    for count in counts:
        line = [count]
        for run in runs:
            values = [run.sinks[sink]["mid"] for sink in run.sinks if run.path(sink)["inverters"] == count]
            line += [len(values), f3(statistics.fmean(values)) if values else "--"]
        rows.append(line)
    header = [["Inverters"] + [run.name if index == 0 else "" for run in runs for index in range(2)],
              ["on path"] + ["sinks", "mean"] * len(runs)]
    return table("core_clk arrival by inverters on the path, slow corner (ns)", header, rows)


def resized_table(before, after, changed):
    groups = defaultdict(list)
    for sink in after.sinks:
        if sink not in before.sinks:
            continue
        count = sum(1 for cell in after.path(sink)["cells"] if cell in changed)
        groups[min(count, 12)].append(after.sinks[sink]["mid"] - before.sinks[sink]["mid"])
    rows = []
    for count in sorted(groups):
        low, mean, high = spread(groups[count])
        rows.append([f"{count}" if count < 12 else "12 or more", len(groups[count]), signed(low), signed(mean),
                     signed(high)])
    return table(f"Arrival change from {before.name} to {after.name} by resized cells on the path (ns)",
                 [["Resized", "Sinks", "Change", "Change", "Change"], ["cells", "", "min", "mean", "max"]], rows)


def leaf_table(runs):
    rows = []
    for run in runs:
        leaves = defaultdict(list)
        for sink, record in run.sinks.items():
            leaves[record["parent"]].append(sink)
        upstream = []
        stage = []
        for leaf, sinks in leaves.items():
            if leaf not in run.nodes:
                continue
            node = run.nodes[leaf]
            for sink in sinks:
                upstream.append(node["entered"])
                stage.append(run.sinks[sink]["mid"] - node["entered"])
        fanouts = [run.nodes[leaf]["fanout"] for leaf in leaves if leaf in run.nodes]
        loads = [run.nodes[leaf]["load"] for leaf in leaves if leaf in run.nodes]
        line = [run.name, len(leaves)]
        for values, form in ((fanouts, "{:.0f}"), (loads, "{:.1f}"), (upstream, "{:.3f}"), (stage, "{:.3f}")):
            low, mean, high = spread(values)
            line.append(" / ".join(form.format(value) for value in (low, mean, high)))
        rows.append(line)
    return table("Leaf stages of core_clk: fanout, load (fF), arrival at the leaf cell's input and delay of "
                 "the leaf stage to the register (ns), min / mean / max",
                 [["Run", "Leaf cells", "Fanout", "Load", "Leaf input", "Leaf stage"]], rows)


def change_table(before, after):
    keys = ("ungated", "gates", "inverters", "buffers", "wires")
    rows = []
    levels = defaultdict(list)
    for sink in after.sinks:
        if sink in before.sinks:
            levels[after.path(sink)["level"]].append(sink)
    levels["all"] = [sink for sink in after.sinks if sink in before.sinks]
    for level, sinks in levels.items():
        line = [level, len(sinks)]
        for key in keys:
            line.append(signed(statistics.fmean(after.path(s)["split"][key] - before.path(s)["split"][key]
                                                for s in sinks)))
        line.append(signed(statistics.fmean(after.sinks[s]["mid"] - before.sinks[s]["mid"] for s in sinks)))
        rows.append(line)
    return table(f"Mean arrival change from {before.name} to {after.name} by component and gate level (ns)",
                 [["Level", "Sinks", "Ungated", "Gates", "Inverters", "Buffers", "Wires", "Arrival"],
                  ["", "", "tree", "", "behind", "behind", "behind", ""]], rows)


def east_clock_table(runs):
    rows = []
    for run in runs:
        mean = statistics.fmean(sink["mid"] for sink in run.sinks.values())
        east = [row["endpoint"].rsplit("/", 1)[0] + "/CLK" for row in run.east]
        values = [run.sinks[sink]["mid"] for sink in east]
        low, centre, high = spread(values)
        reference = run.path(run.reference["pin"])
        rows.append([run.name, f3(mean), f3(run.reference["mid"]),
                     f"{reference['level']} / {reference['inverters']} / {reference['buffers']}",
                     f3(low), f3(centre), f3(high), signed(centre - run.reference["mid"])])
    return table("Clock arrival of the ten worst east registers against the reference register (ns, mean of "
                 "early and late)",
                 [["Run", "Mean of", "Reference", "Reference path", "East", "East", "East", "East mean"],
                  ["", "all flops", "register", "gates/inv/buf", "min", "mean", "max", "less reference"]], rows)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="core_clk spread and east_ready slack of sign-off runs")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="sign-off output folder, in order from the oldest")
    parser.add_argument("--out", type=Path, required=True, help="folder for the traces and tables")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--sdc", default="constraints/xte_150.sdc")
    parser.add_argument("--endpoint", default="u_out.east_tone[5]$_DFFE_PP0P_/D",
                        help="east endpoint compared across runs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="keep traces that ended")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    runs = []
    for item in arguments.run:
        if "=" not in item:
            sys.exit(f"trace_paths: --run {item}: NAME=FOLDER expected")
        name, folder = item.split("=", 1)
        if not (Path(folder) / "timing").is_dir():
            sys.exit(f"trace_paths: {folder} holds no sign-off timing")
        runs.append(Run(name, trace(name, folder, arguments)))

    parts = []
    for name, constants, text in east_tables(runs):
        parts.append(f"{name}: input delay, uncertainty and CRPR {sorted(constants)}\n")
        parts.append(text)
    parts += east_summary(runs, arguments.endpoint)
    parts.append(level_tables(runs))
    parts.append(histogram(runs))
    parts.append(extremes_table(runs))
    parts.append(shares(runs))
    parts.append(inverter_table(runs))
    parts.append(leaf_table(runs))
    parts.append(east_clock_table(runs))
    parts.append(cell_tables(runs))
    parts.append(stage_table(runs))
    for index in range(len(runs) - 1):
        before, after = runs[index], runs[index + 1]
        parts.append(change_table(before, after))
        # Resized cells only mean something between two runs of one tree
        common = sum(1 for name in after.nodes if name in before.nodes)
        if common >= 0.9 * len(after.nodes):
            text, changed = downsizing_tables(before, after)
            parts.append(text)
            parts.append(resized_table(before, after, changed))
    parts.append(gate_table(runs, lambda name: not name.startswith("u_regs.g_")))
    parts.append(regs_summary(runs))
    for run in runs:
        parts.append(f"{run.name}: reference {run.reference['pin']} mid {run.reference['mid']:.3f} "
                     f"early {run.reference['early']:.3f} late {run.reference['late']:.3f}; east_ready repeaters "
                     f"{run.repeaters}, depth {run.depth}, loads {run.tree_loads}; cone {run.cone_cells} cells, "
                     f"{run.cone_endpoints} registers and gates; tree {len(run.nodes)} cells, "
                     f"{len(run.sinks)} sinks, {len(run.leaves)} macro clock pins\n")
    text = "\n".join(parts)
    (arguments.out / "tables.rst").write_text(text)
    (arguments.out / "gates.rst").write_text(gate_table(runs))
    print(text)


if __name__ == "__main__":
    main()
