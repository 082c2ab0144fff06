#!/usr/bin/env python3
# =============================================================================
# check_reset_fall.py : timing of the core reset's fall
# =============================================================================

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

TCL = Path(__file__).with_name("check_reset_fall.tcl")
SESSION_LIMIT_S = 900


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def run_corner(arguments, corner, spef, liberty, log):
    """Runs one corner's session; gives its FALL lines, or None with the reason."""
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(liberty), CHECK_NETLIST=arguments.netlist,
                       CHECK_TOP=arguments.top, CHECK_SPEF=spef, CHECK_SDC=arguments.sdc,
                       CHECK_PHASE_SDC=arguments.phase_sdc, CHECK_RESET=arguments.reset,
                       CHECK_CLOCK=arguments.clock, CHECK_OUTPUTS=" ".join(arguments.outputs),
                       CHECK_CHAIN=arguments.chain, CHECK_CLEAR_ARCS="0" if arguments.no_clear_arcs else "1",
                       CHECK_NOTE_OUTPUTS=" ".join(arguments.note_outputs))
    command = shlex.split(arguments.timer) + [str(TCL)]
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_LIMIT_S)
    except FileNotFoundError:
        return None, f"no timer '{command[0]}'"
    except subprocess.TimeoutExpired:
        return None, f"no answer in {SESSION_LIMIT_S} s"
    log.write_text(result.stdout)
    print(f"      {corner}: session of {time.time() - start:.0f} s, log {log}", flush=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "CHECK DONE" not in lines:
        tail = " | ".join(lines[-3:])
        return None, f"the session ended with status {result.returncode} before CHECK DONE: {tail}"
    return [line.split()[1:] for line in lines if line.startswith("FALL ")], ""


# -----------------------------------------------------------------------------
# Judgement of one corner
# -----------------------------------------------------------------------------

def judge_corner(report, arguments, corner, fields):
    """Checks one corner's paths; gives rows of worst slack for the table."""
    counts = {}
    paths = {"max": [], "min": []}
    notes = {"max": [], "min": []}
    for words in fields:
        if words[0] == "PATHS" and len(words) == 3 and words[1] in paths:
            counts[words[1]] = int(words[2])
        elif words[0] == "PATH" and len(words) == 5 and words[1] in paths:
            paths[words[1]].append((words[2], float(words[3]), words[4]))
        elif words[0] == "NOTE" and len(words) == 4 and words[1] in notes:
            notes[words[1]].append((words[2], float(words[3])))
        elif words[0] in ("REGISTER_PINS", "OUTPUTS") and len(words) == 2:
            report.item(int(words[1]) > 0, f"{corner} {words[0].lower()}", f"{words[1]} in the check")
        else:
            report.item(False, f"{corner} report", f"unparsed line 'FALL {' '.join(words)}'")

    rows = []
    for delay, check in (("max", "setup"), ("min", "hold")):
        found = paths[delay]
        name = f"{corner} {check}"
        if counts.get(delay) != len(found):
            report.item(False, name, f"{len(found)} paths read, the session counted {counts.get(delay)}")
            continue
        if not found:
            report.item(False, name, f"no path from the fall of {arguments.reset} to the AXI side")
            continue
        reached = {endpoint for endpoint, _, _ in found}
        for port in arguments.require:
            report.item(port in reached, f"{name} {port}",
                        "reached" if port in reached else f"no path from the fall of {arguments.reset}")
        registers = [path for path in found if "/" in path[0]]
        outputs = [path for path in found if "/" not in path[0]]
        report.item(bool(registers), f"{name} registers", f"{len(registers)} register pins reached")
        for endpoint, slack, chain in sorted(found, key=lambda path: path[1]):
            if slack < 0:
                report.item(False, f"{name} {endpoint}", f"slack {slack:+.3f} ns, through {chain}")
        worst = min(found, key=lambda path: path[1])
        through = sum(1 for path in found if path[2] != "-")
        report.item(worst[1] >= 0, name, f"worst {worst[1]:+.3f} ns at {worst[0]}, {len(found)} endpoints, "
                    f"{through} through {arguments.chain.rstrip('.')}")
        for label, group in (("ready and other outputs", outputs), ("registers", registers)):
            if group:
                least = min(group, key=lambda path: path[1])
                rows.append((corner, check, label, len(group), least[1], least[0]))
    for delay, check in (("max", "setup"), ("min", "hold")):
        if notes[delay]:
            endpoint, slack = min(notes[delay], key=lambda note: note[1])
            print(f"NOTE  {corner} {check} stream outputs, not judged: worst {slack:+.3f} ns at {endpoint}, "
                  f"{len(notes[delay])} outputs", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Times the fall of a reset pin at its stated phase of a clock.")
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist without physical cells")
    parser.add_argument("--sdc", required=True, help="the release's SDC, read in functional mode")
    parser.add_argument("--phase-sdc", required=True, help="the stated phase of the reset's fall")
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar="NAME SPEF LIBERTY", help="a corner, its parasitics and its Liberty files")
    parser.add_argument("--reset", default="core_rst_n")
    parser.add_argument("--clock", default="axi_clk")
    parser.add_argument("--outputs", nargs="+", default=["s_axi_*", "irq_done"])
    parser.add_argument("--chain", default="u_core_seen.", help="instance prefix of the chain that it clears")
    parser.add_argument("--require", nargs="+", default=["s_axi_awready", "s_axi_wready", "s_axi_arready"])
    parser.add_argument("--note-outputs", nargs="*", default=["west_ready", "east_valid", "east_data*"],
                        help="outputs whose paths are reported and not judged")
    parser.add_argument("--no-clear-arcs", action="store_true", help="leave the timer's clear arcs off")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    rows = []
    for entry in arguments.corner:
        if len(entry) < 3:
            report.item(False, "arguments", f"corner {entry} needs a SPEF and Liberty files")
            continue
        corner, spef, liberty = entry[0], entry[1], entry[2:]
        missing = [name for name in [arguments.netlist, arguments.sdc, arguments.phase_sdc, spef, *liberty]
                   if not Path(name).is_file()]
        if missing:
            report.item(False, f"{corner} files", f"missing {' '.join(missing)}")
            continue
        fields, reason = run_corner(arguments, corner, spef, liberty, work / f"{corner}.log")
        if fields is None:
            report.item(False, f"{corner} session", reason)
            continue
        rows += judge_corner(report, arguments, corner, fields)

    print()
    print(f"{'corner':8} {'check':6} {'endpoints':24} {'count':>5} {'worst ns':>9}  at")
    for corner, check, label, count, slack, endpoint in rows:
        print(f"{corner:8} {check:6} {label:24} {count:5d} {slack:+9.3f}  {endpoint}")
    print()
    if report.failed:
        print(f"FAILED: {report.failed} items")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
