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
                       CHECK_CLOCKS=" ".join(arguments.clocks), CHECK_OUTPUTS=" ".join(arguments.outputs),
                       CHECK_STREAM_OUTPUTS=" ".join(arguments.stream_outputs) if arguments.core_chain else "",
                       CHECK_FALL_OUTPUTS=" ".join(arguments.fall_outputs), CHECK_CORE_CHAIN=arguments.core_chain or "",
                       CHECK_CORE_CLOCK=arguments.core_clock,
                       CHECK_FALL_THROUGH=" ".join(entry.replace("=", " ", 1) for entry in arguments.fall_through),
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
    stream = {"outputs": None, "stage": None, "pin": {"max": [], "min": []}, "pin_counts": {},
              "chain": {}, "chain_counts": {}}
    for words in fields:
        if words[0] == "STREAM_OUTPUTS" and len(words) == 3:
            stream["outputs"] = (int(words[1]), int(words[2]))
        elif words[0] == "FROM_PIN" and len(words) == 3 and words[1] in paths:
            stream["pin_counts"][words[1]] = int(words[2])
        elif words[0] == "PIN_PATH" and len(words) == 4 and words[1] in paths:
            stream["pin"][words[1]].append((words[2], float(words[3])))
        elif words[0] == "CORE_STAGE" and len(words) in (2, 3):
            stream["stage"] = (int(words[1]), words[2] if len(words) == 3 else "")
        elif words[0] == "FROM_CHAIN" and len(words) == 4 and words[1] in CHAIN_KINDS:
            stream["chain_counts"][(words[1], words[2])] = int(words[3])
        elif words[0] == "CHAIN_PATH" and len(words) == 6 and words[1] in CHAIN_KINDS:
            stream["chain"].setdefault((words[1], words[2]), []).append((words[3], float(words[4]), float(words[5])))
        elif words[0] == "PATHS" and len(words) == 3 and words[1] in paths:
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
        if check == "hold":
            # A first synchronizer stage that sees the fall before its own
            # clock edge takes it one edge early, which the release allows
            early = [path for path in found if path[0].startswith(tuple(arguments.sync_stages))]
            for endpoint, slack, _ in early:
                print(f"NOTE  {name} {endpoint}, not judged: the first stage of a synchronizer, {slack:+.3f} ns",
                      flush=True)
            found = [path for path in found if path not in early]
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
    if arguments.core_chain:
        rows += judge_stream(report, arguments, corner, stream)
    for delay, check in (("max", "setup"), ("min", "hold")):
        if notes[delay]:
            endpoint, slack = min(notes[delay], key=lambda note: note[1])
            print(f"NOTE  {corner} {check} stream outputs, not judged: worst {slack:+.3f} ns at {endpoint}, "
                  f"{len(notes[delay])} outputs", flush=True)
    return rows


CHAIN_KINDS = ("fall", "any", "data")


def judge_stream(report, arguments, corner, stream):
    """Checks the stream outputs: none reached from the pin, and from the
    core's chain the fall of the handshake outputs within their budgets and
    every output held past the launching edge."""
    rows = []
    if stream["outputs"] is None or min(stream["outputs"]) == 0:
        report.item(False, f"{corner} stream outputs", f"none found for {' '.join(arguments.stream_outputs)} "
                    f"and {' '.join(arguments.fall_outputs)}: {stream['outputs']}")
        return rows
    for delay, check in (("max", "setup"), ("min", "hold")):
        found = stream["pin"][delay]
        name = f"{corner} {check} stream outputs from {arguments.reset}"
        if stream["pin_counts"].get(delay) != len(found):
            report.item(False, name, f"{len(found)} paths read, the session counted {stream['pin_counts'].get(delay)}")
        elif found:
            endpoint, slack = min(found, key=lambda path: path[1])
            report.item(False, name, f"{len(found)} reached from the fall of the pin, which must reach them only "
                        f"through {arguments.core_chain}; worst {slack:+.3f} ns at {endpoint}")
        else:
            report.item(True, name, f"none reached from the fall of the pin")
    count, names = stream["stage"] or (0, "")
    if count != 1:
        report.item(False, f"{corner} core chain", f"{count} registers on {arguments.core_clock} named "
                    f"{arguments.core_chain}*, not one: {names}")
        return rows
    for kind, delay in (("fall", "max"), ("any", "min"), ("data", "max")):
        found = stream["chain"].get((kind, delay), [])
        if stream["chain_counts"].get((kind, delay)) != len(found):
            report.item(False, f"{corner} {kind} from {names}",
                        f"{len(found)} paths read, the session counted {stream['chain_counts'].get((kind, delay))}")
            continue
        reached = {endpoint for endpoint, _, _ in found}
        if kind == "fall":
            for port in arguments.fall_outputs:
                if port not in reached:
                    report.item(False, f"{corner} setup fall of {port}", f"no path from {names}")
            gates = dict(entry.split("=", 1) for entry in arguments.fall_through)
            for endpoint, slack, arrival in sorted(found):
                via = f" through {gates[endpoint]}" if endpoint in gates else ""
                report.item(slack >= 0, f"{corner} setup fall of {endpoint}",
                            f"slack {slack:+.3f} ns, arrival {arrival:.3f} ns from {names}{via}")
                rows.append((corner, "setup", f"fall of {endpoint}", 1, slack, endpoint))
        elif kind == "any":
            if not found:
                report.item(False, f"{corner} hold stream outputs", f"no path from {names}")
                continue
            endpoint, slack, _ = min(found, key=lambda path: path[1])
            report.item(slack >= 0, f"{corner} hold stream outputs",
                        f"worst {slack:+.3f} ns at {endpoint}, {len(found)} outputs from {names}")
            rows.append((corner, "hold", "stream outputs", len(found), slack, endpoint))
        elif found:
            endpoint, slack, _ = min(found, key=lambda path: path[1])
            print(f"NOTE  {corner} setup of the stream outputs from {names}, not judged since east_valid and "
                  f"west_ready are low by then: worst {slack:+.3f} ns at {endpoint}, {len(found)} outputs", flush=True)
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
    parser.add_argument("--clocks", nargs="+", default=["axi_clk"], help="clocks of the registers judged")
    parser.add_argument("--outputs", nargs="+", default=["s_axi_*", "irq_done"])
    parser.add_argument("--chain", default="u_core_seen.", help="instance prefix of the chain that it clears")
    parser.add_argument("--require", nargs="+", default=["s_axi_awready", "s_axi_wready", "s_axi_arready"])
    parser.add_argument("--note-outputs", nargs="*", default=["west_ready", "east_valid", "east_data*"],
                        help="outputs whose paths are reported and not judged")
    parser.add_argument("--core-chain", help="instance prefix of the last stage of the core's chain, whose "
                        "output clears the core; with it the stream outputs are judged")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--sync-stages", nargs="*", default=[],
                        help="first stages of synchronizers on the core clock, whose hold is reported and not "
                        "judged, since a fall before their edge is taken one edge early")
    parser.add_argument("--stream-outputs", nargs="+", default=["west_ready", "east_valid", "east_data*"])
    parser.add_argument("--fall-outputs", nargs="+", default=["west_ready", "east_valid"],
                        help="stream outputs that must fall within their budgets at the next edge")
    parser.add_argument("--fall-through", nargs="*", default=[], metavar="PORT=PIN",
                        help="the input of a gate that holds the port low, through which its fall is timed")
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
