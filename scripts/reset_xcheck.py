#!/usr/bin/env python3
# =============================================================================
# reset_xcheck.py : four-state reset check of a gate netlist
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import (cell_kind, cell_pins, read_liberty, read_netlist, replace_connection,
                        single_pin)

TESTBENCH = Path(__file__).resolve().parent.parent / "tests" / "reset" / "reset_xcheck_tb.sv"
OUTPUTS = ["west_ready", "east_valid", "s_axi_awready", "s_axi_wready",
           "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "irq_done"]


def cut_reset(netlist, liberty, port, path):
    """Copy of the netlist whose flop behind PORT has its reset on an undriven net."""
    drivers = {}
    for instance in netlist.instances:
        pins = cell_pins(liberty[instance.cell]) if instance.cell in liberty else {}
        for pin, nets in instance.pins.items():
            if pins.get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[net] = instance

    net = port
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            raise SystemExit(f"{port}: no cell drives {net}")
        cell = liberty[instance.cell]
        if cell.groups("ff"):
            clear = cell.groups("ff")[0].attributes.get("clear")
            reset_pin = single_pin(clear)[0] if clear else None
            if reset_pin not in instance.spans:
                raise SystemExit(f"{port}: flop {instance.name} has no reset pin")
            text = replace_connection(netlist.text, instance, reset_pin, "reset_cut")
            text = re.sub(r"(\n\s*wire\s)", r"\n wire reset_cut;\1", text, count=1)
            Path(path).write_text(text)
            return f"reset of {instance.name}, which drives {port}, left undriven"
        if cell_kind(cell) not in ("buffer", "inverter"):
            raise SystemExit(f"{port}: {instance.name} ({instance.cell}) stands between "
                             "it and a flop")
        inputs = [nets for pin, nets in instance.pins.items()
                  if cell_pins(cell)[pin].get("direction") == "input"]
        net = inputs[0][0]
    raise SystemExit(f"{port}: no flop within 16 buffers")


def main():
    parser = argparse.ArgumentParser(
        description="Check that the control outputs of a gate netlist are known after reset.")
    parser.add_argument("netlist", help="gate netlist without scan, or with scan held off")
    parser.add_argument("--models", nargs="+", required=True,
                        help="Verilog models of the cells and macros")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top} and {files} to fill in")
    parser.add_argument("--work", default="build/reset", help="folder for lists and logs")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--liberty", help="Liberty of the standard cells, for --break")
    parser.add_argument("--break", dest="port", choices=OUTPUTS,
                        help="check a copy whose flop behind PORT loses its reset, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlist_path = Path(arguments.netlist)
    if arguments.port:
        if not arguments.liberty:
            parser.error("--break needs --liberty")
        copy = work / f"broken_{arguments.port}.v"
        note = cut_reset(read_netlist(netlist_path), read_liberty(arguments.liberty),
                         arguments.port, copy)
        print(f"Damaged copy {copy}: {note}")
        netlist_path = copy

    files = (work / "files.f").resolve()
    files.write_text("\n".join(str(Path(item).resolve()) for item in
                               [*arguments.models, netlist_path, TESTBENCH]) + "\n")
    command = shlex.split(arguments.simulator.format(top=TESTBENCH.stem, files=files))
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    log_path = work / "simulate.log"
    with open(log_path, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    log = log_path.read_text()

    results = {match.group(1): match for match in re.finditer(
        r"^output (\S+) unknown (\d+) high (\d+) of (\d+) last (\S+) "
        r"first_unknown (-?\d+) (PASS|FAIL)$", log, re.M)}

    failed = False
    print(f"Netlist {netlist_path}")
    print(f"{'Output':<14} {'Unknown':>7} {'High':>5} {'Last':>5}  Result")
    for name in OUTPUTS:
        match = results.get(name)
        if not match:
            print(f"{name:<14} {'-':>7} {'-':>5} {'-':>5}  FAIL, no result")
            failed = True
            continue
        detail = ""
        if int(match.group(6)) >= 0:
            detail = f", first unknown in cycle {match.group(6)} after release"
        print(f"{name:<14} {match.group(2):>7} {match.group(3):>5} {match.group(5):>5}  "
              f"{match.group(7)}{detail}")
        failed |= match.group(7) != "PASS"

    if status != 0 or not re.search(r"^RESET XCHECK PASS$", log, re.M):
        print(f"Simulator exit {status}, log {log_path}")
        failed = True

    print(f"Reset X check {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
