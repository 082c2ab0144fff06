#!/usr/bin/env python3
# =============================================================================
# scan_capture.py : scan capture through chosen flops of a netlist
# =============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import (CHAINS, canonical, cell_kind, cell_pins, pin_role, read_liberty,
                        read_netlist, trace_chains, write_models)

TESTBENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_capture_tb.sv"
CAPTURE_CLOCK = "core_clk"

# Test mode holds core_rst_n high, and reset_n follows the port there
TEST_MODE = 1
CORE_RST_N = 1

# =============================================================================
# Registers that the expected values are computed from
# =============================================================================

SOURCES = {
    "active":      "u_regs.access_active",
    "write":       "u_regs.access_write",
    "strobe2":     "u_regs.access_strobe[2]",
    "data17":      "u_regs.access_data[17]",
    "axi_seen":    "u_axi_seen.stages[1]",
    "core_late":   "u_core_late.stages[5]",
    "reset_stage": "u_core_reset.stages[1]",
    "done":        "u_regs.status_done",
    "acc_done":    "u_regs.status_acc_done",
    "irq_enable":  "u_regs.irq_enable",
}
SOURCES.update({f"address{bit}": f"u_regs.access_address[{bit}]" for bit in range(2, 12)})
ADDRESS_BITS = range(2, 12)
CTRL_WORD = 1

KINDS = ("acc_irq_enable", "irq_level")


def handshake_stop(values):
    return (1 - values["axi_seen"]) | (1 - values["core_late"])


def ctrl_gate_enable(values):
    reset_n = CORE_RST_N if TEST_MODE else values["reset_stage"]
    address = sum(values[f"address{bit}"] << (bit - 2) for bit in ADDRESS_BITS)
    ctrl_write = values["active"] & (1 - handshake_stop(values)) & values["write"] \
        & int(address == CTRL_WORD)
    return ctrl_write | (1 - reset_n)


def expected(kind, values):
    if kind == "acc_irq_enable":
        if not ctrl_gate_enable(values):
            return values["acc"]
        return values["data17"] if values["strobe2"] else values["acc"]
    terms = (values["done"] & values["irq_enable"]) | (values["acc_done"] & values["acc"])
    return (1 - handshake_stop(values)) & terms


# =============================================================================
# Load patterns
# =============================================================================

# acc is the loaded value of the acc_irq_enable flop. Names left out are random.
OPEN = dict(active=1, write=1, address=CTRL_WORD, axi_seen=1, core_late=1, reset_stage=1)
RUNNING = dict(axi_seen=1, core_late=1)

PATTERNS = [
    ("write 0",            {**OPEN, "strobe2": 1, "data17": 0, "acc": 1}),
    ("write 1",            {**OPEN, "strobe2": 1, "data17": 1, "acc": 0}),
    ("no strobe, hold 0",  {**OPEN, "strobe2": 0, "data17": 1, "acc": 0}),
    ("no strobe, hold 1",  {**OPEN, "strobe2": 0, "data17": 0, "acc": 1}),
    ("no access",          {**OPEN, "active": 0, "strobe2": 1, "data17": 1, "acc": 0}),
    ("read",               {**OPEN, "write": 0, "strobe2": 1, "data17": 0, "acc": 1}),
    ("other word",         {**OPEN, "address": 2, "strobe2": 1, "data17": 1, "acc": 0}),
    ("AXI reset seen",     {**OPEN, "axi_seen": 0, "strobe2": 1, "data17": 1, "acc": 0,
                            "done": 1, "irq_enable": 1}),
    ("core reset late",    {**OPEN, "core_late": 0, "strobe2": 1, "data17": 0, "acc": 1,
                            "acc_done": 1}),
    ("reset stage low",    {**OPEN, "active": 0, "reset_stage": 0, "strobe2": 1, "data17": 1,
                            "acc": 0}),
    ("irq from done",      {**RUNNING, "done": 1, "irq_enable": 1, "acc_done": 0}),
    ("irq from acc_done",  {**RUNNING, "done": 0, "acc_done": 1, "acc": 1}),
    ("acc_done masked",    {**RUNNING, "done": 1, "irq_enable": 0, "acc_done": 1, "acc": 0}),
    ("irq_enable only",    {**RUNNING, "done": 0, "irq_enable": 1, "acc_done": 1, "acc": 0}),
    ("no irq source",      {**RUNNING, "done": 0, "acc_done": 0, "acc": 1}),
]


def pattern_values(settings, generator):
    values = {name: generator.getrandbits(1) for name in [*SOURCES, "acc"]}
    for name, value in settings.items():
        if name == "address":
            for bit in ADDRESS_BITS:
                values[f"address{bit}"] = (value >> (bit - 2)) & 1
        else:
            values[name] = value
    return values


# =============================================================================
# Chain positions
# =============================================================================

def chain_positions(netlist, liberty, chains):
    """Chain, position and polarity of every traced flop. The polarity is the
    inversion from the bit shifted in to the flop's state."""
    kinds = {name: cell_kind(cell) for name, cell in liberty.items()}
    pins_of = {name: cell_pins(cell) for name, cell in liberty.items()}
    drivers = {}
    for instance in netlist.instances:
        for pin, nets in instance.pins.items():
            if pins_of.get(instance.cell, {}).get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[canonical(netlist, net)] = (instance, pin)

    def hop(instance, previous, start):
        """Inversions between the previous flop (or the scan input port) and
        the scan data pin of a flop."""
        net = canonical(netlist, instance.pins[pin_role(liberty[instance.cell], "scan_in")][0])
        parity = 0
        for _ in range(64):
            if previous is None and net == start:
                return parity
            driver, pin = drivers.get(net, (None, None))
            if driver is None:
                break
            kind = kinds.get(driver.cell)
            if kind == "scan_flop":
                if driver is not previous:
                    break
                negated = liberty[driver.cell].groups("ff")[0].args[1]
                function = pins_of[driver.cell][pin].get("function", "").strip()
                return parity ^ (function == negated)
            if kind not in ("buffer", "inverter"):
                break
            parity ^= kind == "inverter"
            inputs = [name for name, attributes in pins_of[driver.cell].items()
                      if attributes.get("direction") == "input"]
            net = canonical(netlist, driver.pins[inputs[0]][0])
        raise SystemExit(f"FAIL: scan input of {instance.name} not traced back to its predecessor")

    positions = {}
    for chain in chains:
        polarity = 0
        previous = None
        for index, instance in enumerate(chain.flops):
            polarity ^= hop(instance, previous, f"scan_in[{chain.index}]")
            positions[instance.name] = (chain, index, polarity)
            previous = instance
    return positions


def find_flop(netlist, liberty, positions, name):
    """The scan flop that holds a register, by instance name or RTL name."""
    found = [instance for instance in netlist.instances
             if instance.name == name or instance.name.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"FAIL: {len(found)} instances hold {name}")
    instance = found[0]
    if instance.name not in positions:
        raise SystemExit(f"FAIL: {instance.name} is on no traced scan chain")
    state = liberty[instance.cell].groups("ff")[0].args[0]
    outputs = [pin for pin, attributes in cell_pins(liberty[instance.cell]).items()
               if attributes.get("function", "").strip() == state and instance.pins.get(pin)]
    if not outputs:
        raise SystemExit(f"FAIL: {instance.name} ({instance.cell}) has no true output in use")
    return instance


# =============================================================================
# Simulation
# =============================================================================

def simulate(arguments, netlist, models, work, patterns, cycles):
    files = (work / "files.f").resolve()
    files.write_text("\n".join(str(Path(item).resolve()) for item in
                               [models, *arguments.models, netlist.path, TESTBENCH]) + "\n")
    plusargs = [f"+patterns={patterns}", f"+cycles={cycles}", f"+period_ns={arguments.period_ns}",
                f"+load={(work / 'load.mem').resolve()}",
                f"+unload={(work / 'unload.txt').resolve()}"]
    command = shlex.split(arguments.simulator.format(top=TESTBENCH.stem, files=files)) + plusargs
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    log = work / "simulate.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text()


# =============================================================================
# Main
# =============================================================================

def flop_argument(text):
    kind, _, name = text.partition("=")
    if kind not in KINDS or not name:
        raise argparse.ArgumentTypeError(f"'{text}' is not KIND=INSTANCE with KIND in {KINDS}")
    return kind, name


def main():
    parser = argparse.ArgumentParser(
        description="Load every scan chain, apply one capture clock, unload and check "
                    "the captured values of chosen flops.")
    parser.add_argument("netlist", help="placed or routed gate netlist")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="*", default=[],
                        help="Verilog models of macros and of cells that Liberty leaves out")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top} and {files} to fill in")
    parser.add_argument("--flop", type=flop_argument, action="append", required=True,
                        metavar="KIND=INSTANCE",
                        help=f"flop to check and its next-state function, KIND one of {KINDS}")
    parser.add_argument("--work", default="build/scan-capture", help="folder for models and logs")
    parser.add_argument("--random", type=int, default=4, help="fully random patterns added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    checked = dict(arguments.flop)
    if "acc_irq_enable" not in checked:
        parser.error("--flop acc_irq_enable=INSTANCE is needed, as irq_level reads it")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    liberty = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    chains, orphans = trace_chains(netlist, liberty)
    print(f"Netlist {netlist.path}: {len(netlist.instances)} instances, "
          f"read and traced in {time.time() - start:.1f} s")
    broken = [chain for chain in chains if chain.error or not chain.flops]
    for chain in broken:
        print(f"chain {chain.index}: {len(chain.flops)} flops traced, {chain.error or 'empty'}")
    if broken or orphans:
        print(f"FAIL: the chains do not trace ({len(orphans)} scan flops on no chain)")
        return 1

    positions = chain_positions(netlist, liberty, chains)
    sources = {name: find_flop(netlist, liberty, positions, register)
               for name, register in SOURCES.items()}
    sources["acc"] = find_flop(netlist, liberty, positions, checked["acc_irq_enable"])
    targets = {kind: find_flop(netlist, liberty, positions, name) for kind, name in checked.items()}
    for kind, instance in targets.items():
        chain = positions[instance.name][0]
        if chain.clocks != {CAPTURE_CLOCK}:
            print(f"FAIL: {instance.name} is on chain {chain.index}, clocked by "
                  f"{', '.join(sorted(chain.clocks))}, not {CAPTURE_CLOCK}")
            return 1

    print(f"{'Register':<26}  {'Instance':<42}  {'Chain':>5}  {'Position':>8}")
    for name, instance in [*sources.items(), *targets.items()]:
        if name in SOURCES or name in checked:
            chain, index, _ = positions[instance.name]
            print(f"{SOURCES.get(name, name):<26}  {instance.name:<42}  {chain.index:>5}  {index:>8}")

    # Cells that Liberty gives as a state table, such as the clock gate, need
    # a model from --models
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

    # Load states
    generator = random.Random(arguments.seed)
    patterns = PATTERNS + [(f"random {index + 1}", {}) for index in range(arguments.random)]
    cycles = max(len(chain.flops) for chain in chains)
    loads = []
    values = []
    for _, settings in patterns:
        pattern = pattern_values(settings, generator)
        state = {chain.index: [generator.getrandbits(1) for _ in chain.flops] for chain in chains}
        for name, instance in sources.items():
            chain, index, _ = positions[instance.name]
            state[chain.index][index] = pattern[name]
        loads.append(state)
        values.append(pattern)

    # The flop at position i holds the bit shifted in at cycle cycles - 1 - i
    lines = []
    for state in loads:
        for cycle in range(cycles):
            word = ["0"] * CHAINS
            for chain in chains:
                index = cycles - 1 - cycle
                if index < len(chain.flops):
                    polarity = positions[chain.flops[index].name][2]
                    bit = state[chain.index][index] ^ polarity
                else:
                    bit = generator.getrandbits(1)
                word[CHAINS - 1 - chain.index] = str(bit)
            lines.append("".join(word))
    (work / "load.mem").write_text("\n".join(lines) + "\n")
    unload_path = work / "unload.txt"
    unload_path.unlink(missing_ok=True)

    status, log = simulate(arguments, netlist, models, work, len(patterns), cycles)
    reads = unload_path.read_text().split() if unload_path.exists() else []
    if status != 0 or len(reads) != len(patterns) * cycles or \
            not re.search(r"^SCAN CAPTURE DONE", log, re.M):
        print(f"FAIL: simulator exit {status}, {len(reads)} of {len(patterns) * cycles} "
              f"unload words, log {work / 'simulate.log'}")
        return 1

    def captured(pattern, instance):
        chain, index, polarity = positions[instance.name]
        word = reads[pattern * cycles + len(chain.flops) - 1 - index]
        bit = word[CHAINS - 1 - chain.index]
        if bit not in "01":
            return bit
        return int(bit) ^ polarity ^ chain.inverted

    # Chains that the capture clock does not reach must unload what was loaded
    failed = False
    held = [chain for chain in chains if CAPTURE_CLOCK not in chain.clocks]
    wrong = sum(captured(number, flop) != loads[number][chain.index][index]
                for number in range(len(patterns))
                for chain in held for index, flop in enumerate(chain.flops))
    total = len(patterns) * sum(len(chain.flops) for chain in held)
    print(f"Chains without a capture edge ({', '.join(str(chain.index) for chain in held)}): "
          f"{total - wrong} of {total} bits unloaded as loaded")
    failed |= wrong > 0 or total == 0

    # Checked flops
    header = f"{'Pattern':<18}  {'Gate':>4}  {'S2':>2}  {'D17':>3}  {'Q':>1}  {'Stop':>4}  " \
             f"{'Done':>4}  {'IrqEn':>5}  {'AccDone':>7}"
    header += "".join(f"  {kind + ' exp/got':>22}" for kind in checked)
    print(header + "  Result")
    for number, (name, _) in enumerate(patterns):
        value = values[number]
        row = f"{name:<18}  {ctrl_gate_enable(value):>4}  {value['strobe2']:>2}  " \
              f"{value['data17']:>3}  {value['acc']:>1}  {handshake_stop(value):>4}  " \
              f"{value['done']:>4}  {value['irq_enable']:>5}  {value['acc_done']:>7}"
        bad = False
        for kind, instance in targets.items():
            want = expected(kind, value)
            got = captured(number, instance)
            bad |= got != want
            row += f"  {f'{want}/{got}':>22}"
        failed |= bad
        print(row + ("  FAIL" if bad else "  PASS"))

    print(f"Scan capture {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s, "
          f"{len(patterns)} patterns of {cycles} shift cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
