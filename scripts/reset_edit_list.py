#!/usr/bin/env python3
# =============================================================================
# reset_edit_list.py : ECO 3 edit list from a routed netlist
# =============================================================================
"""Writes the pin moves that make the AXI side's core-reset chain a reset
synchronizer clocked by axi_clk, in the netlist that a layout holds.

The chain's two flops keep their cells. The first takes a tie-high on D in
place of core_rst_n, and both take core_rst_n on RESET_B in place of their
tie-highs. The core_rst_n net is the one that the first flop's D is on, and
it must reach the port through buffers alone, as each RESET_B net must be
driven by a tie-high cell."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = "u_core_seen.stages"
RTL_LINES = {
    ("0", "D"): "stages <= {stages[0], 1'b1};",
    ("0", "RESET_B"): "always_ff @(posedge clk or negedge reset_in_n)",
    ("1", "RESET_B"): "always_ff @(posedge clk or negedge reset_in_n)",
}


def database_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def read_cells(path):
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
    cells = {}
    for master, name, body in statement.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[database_name(name)] = (master, {pin: database_name(net) for pin, net in connection.findall(body)})
    return cells


def fail(message):
    print(f"reset edit list: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--release", required=True, help="release whose layout the list is made for")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spoil", choices=["not-tie", "not-reset"],
                        help="damage the netlist copy read, so that the check must fail")
    arguments = parser.parse_args()

    cells = read_cells(arguments.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "L_HI", "L_LO"):
                drivers[net] = (name, master, pin)

    stages = {}
    for name in cells:
        found = re.fullmatch(re.escape(CHAIN.replace("[", "\\[")) + r"\\\[([01])\\\]\$\w+", name)
        if found and "CLK" in cells[name][1]:
            stages.setdefault(found.group(1), []).append(name)
    if any(len(names) != 1 for names in stages.values()):
        fail(f"{CHAIN} flops found: {sorted(stages.values())}")
    stages = {stage: names[0] for stage, names in stages.items()}
    if sorted(stages) != ["0", "1"]:
        fail(f"{CHAIN} flops found: {sorted(stages.values())}")
    first, second = stages["0"], stages["1"]

    reset_net = cells[first][1].get("D")
    tie_first = cells[first][1].get("RESET_B")
    tie_second = cells[second][1].get("RESET_B")
    if arguments.spoil == "not-tie":
        drivers[tie_second] = ("spoiled", "sg13g2_buf_1", "X")
    if arguments.spoil == "not-reset":
        drivers[reset_net] = ("spoiled", "sg13g2_inv_1", "Y")

    # The D net reaches core_rst_n through buffers alone
    net = reset_net
    path = []
    while net != "core_rst_n":
        if net not in drivers:
            fail(f"{first}/D net {reset_net} does not reach a driver at {net}")
        name, master, _ = drivers[net]
        if not re.fullmatch(r"sg13g2_buf_\d+|sg13g2_dlygate\w*", master):
            fail(f"{first}/D net {reset_net} passes {master} {name}, not a buffer")
        path.append(name)
        net = cells[name][1]["A"]
    for flop, tie in ((first, tie_first), (second, tie_second)):
        master = drivers.get(tie, (None, None, None))[1]
        if master != "sg13g2_tiehi":
            fail(f"{flop}/RESET_B net {tie} is driven by {master}, not a tie-high")

    moves = [(first, "D", reset_net, tie_first, "0"), (first, "RESET_B", tie_first, reset_net, "0"),
             (second, "RESET_B", tie_second, reset_net, "1")]
    width = max(len(cell) for cell, *_ in moves)
    lines = [f"# ECO 3 edit list on release {arguments.release}, written by scripts/reset_edit_list.py from",
             "# its final netlist. Do not edit.",
             f"# core_rst_n reaches {reset_net} through {len(path)} buffers",
             f"{'cell':{width}}  {'pin':7}  {'old net':12}  {'new net':12}  RTL line served  stands for"]
    for cell, pin, old, new, stage in moves:
        lines.append(f"{cell:{width}}  {pin:7}  {old:12}  {new:12}  {RTL_LINES[(stage, pin)]}  -")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"reset edit list: {len(moves)} moves on {first} and {second}, core_rst_n on {reset_net}, {arguments.out}")


if __name__ == "__main__":
    main()
