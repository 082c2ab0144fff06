#!/usr/bin/env python3
# =============================================================================
# gate_reset.py : CTRL reset check of a netlist from random starts
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import cell_pins, read_liberty, read_netlist, replace_connection, write_models

TESTBENCH = "xte_gate_reset_tb"
SYNC_FLOP = re.compile(r"u_core_reset[./]stages\[1\]")
NEW_FLOP = re.compile(r"acc_irq_enable")


def find_flop(netlist, liberty, pattern, what, data_pin=None):
    """The one flop whose name matches, or else whose data pin's net does."""
    flops = [instance for instance in netlist.instances
             if instance.cell in liberty and liberty[instance.cell].groups("ff")]
    found = [instance for instance in flops if pattern.search(instance.name)]
    if not found and data_pin:
        found = [instance for instance in flops if data_pin in instance.spans
                 and pattern.search(netlist.text[slice(*instance.spans[data_pin])])]
    if len(found) != 1:
        raise SystemExit(f"FAIL: {len(found)} flops match the {what}, not one")
    return found[0]


def output_pin(liberty, instance):
    pins = cell_pins(liberty[instance.cell])
    for pin, attributes in pins.items():
        if attributes.get("direction") == "output" and pin in instance.spans:
            return pin
    raise SystemExit(f"FAIL: {instance.name} drives no net")


def damage(netlist, liberty, kind, path):
    """Copy of the netlist whose acc_irq_enable flop is not reset from a start
    where core_reset_n has no falling edge."""
    # A layout ECO may place the register in a spare flop of another name,
    # whose next-state net still carries it
    flop = find_flop(netlist, liberty, NEW_FLOP, "acc_irq_enable register", data_pin="D")
    text = netlist.text
    if kind == "reset":
        text = replace_connection(text, flop, "RESET_B", "1'b1")
        note = f"reset of {flop.name} tied high"
    else:
        # The flop's own gate, whose enable is the write strobe alone, stays
        # shut all through reset
        text = replace_connection(text, flop, "CLK", "gate_reset_clock")
        cell = (" sg13g2_slgcp_1 gate_reset_gate (.CLK(core_clk), .GATE(1'b0), .SCE(scan_en), "
                ".GCLK(gate_reset_clock));\n")
        text = re.sub(r"\n\s*endmodule", "\n" + cell + "endmodule", text, count=1)
        text = re.sub(r"(\n\s*wire\s)", r"\n wire gate_reset_clock;\1", text, count=1)
        note = f"clock of {flop.name} from a gate that opens on no cycle of reset"
    Path(path).write_text(text)
    return note


def main():
    parser = argparse.ArgumentParser(
        description="Check CTRL after reset on a gate netlist from random two-state starts "
                    "in which the core reset synchronizer starts low.")
    parser.add_argument("netlist", help="synthesized or routed netlist, scan held off")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="*", default=[],
                        help="Verilog models of macros and of cells that Liberty leaves out")
    parser.add_argument("--testbench", required=True, help=f"{TESTBENCH}.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top}, {files}, {module} and {seed} to fill in")
    parser.add_argument("--work", default="build/gate-reset", help="folder for models, lists and logs")
    parser.add_argument("--starts", type=int, default=3, help="starts to judge")
    parser.add_argument("--tries", type=int, default=12, help="seeds to try at most")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break", dest="damage", choices=("reset", "gate"),
                        help="check a copy whose acc_irq_enable flop is not reset, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    liberty = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    netlist_path = Path(arguments.netlist)
    if arguments.damage:
        netlist_path = work / f"broken_{arguments.damage}.v"
        note = damage(netlist, liberty, arguments.damage, netlist_path)
        print(f"Damaged copy {netlist_path}: {note}")
        netlist = read_netlist(netlist_path)

    # Probe of the synchronizer output for the testbench
    sync = find_flop(netlist, liberty, SYNC_FLOP, "core reset synchronizer output")
    net = netlist.text[slice(*sync.spans[output_pin(liberty, sync)])].strip()
    (work / "gate_reset_probe.svh").write_text(f"assign core_reset_sync = dut.{net} ;\n")
    print(f"Netlist {netlist_path}: synchronizer output {net} of {sync.name}")

    # Cells from Liberty, except those given as models
    hand_written = set()
    for model in arguments.models:
        hand_written |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    used = {instance.cell for instance in netlist.instances}
    missing = sorted(cell for cell in used - hand_written
                     if cell not in liberty or liberty[cell].groups("statetable"))
    if missing:
        print(f"FAIL: no model for {', '.join(missing)}")
        return 1
    models = work / "cells.v"
    write_models(liberty, used - hand_written, models)

    files = (work / "files.f").resolve()
    files.write_text("\n".join([f"+incdir+{work.resolve()}"] +
                               [str(Path(item).resolve()) for item in
                                [models, *arguments.models, netlist_path, arguments.testbench]]) + "\n")

    judged = []
    print(f"{'Seed':>4}  {'Start':<6}  {'CTRL':<9}  Result")
    for seed in range(1, arguments.tries + 1):
        if len(judged) >= arguments.starts:
            break
        command = shlex.split(arguments.simulator.format(top=TESTBENCH, files=files, module="xte",
                                                         seed=seed))
        (work / f"seed{seed}.cmd").write_text(shlex.join(command) + "\n")
        log_path = work / f"seed{seed}.log"
        with open(log_path, "w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        log = log_path.read_text()
        started = re.search(r"^START core_reset_n (\S+)", log, re.M)
        ctrl = re.search(r"^CTRL (\S+) after reset", log, re.M)
        verdict = re.search(r"^GATE RESET (PASS|FAIL|SKIP)$", log, re.M)
        start_text = {"0": "low", "1": "high"}.get(started.group(1), "-") if started else "-"
        ctrl_text = ctrl.group(1) if ctrl else "-"
        if verdict and verdict.group(1) == "SKIP" and status == 0:
            print(f"{seed:>4}  {start_text:<6}  {ctrl_text:<9}  not judged, the reset has a falling edge")
            continue
        passed = status == 0 and verdict is not None and verdict.group(1) == "PASS"
        errors = re.findall(r"^ERROR (.*)$", log, re.M)
        detail = f", {errors[0]}" if errors else "" if passed else f", simulator exit {status}, {log_path}"
        print(f"{seed:>4}  {start_text:<6}  {ctrl_text:<9}  {'PASS' if passed else 'FAIL'}{detail}")
        judged.append(passed)

    failed = not all(judged)
    if len(judged) < arguments.starts:
        print(f"FAIL: {len(judged)} of {arguments.starts} starts with the synchronizer low "
              f"in {arguments.tries} seeds")
        failed = True
    print(f"Gate reset check {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
