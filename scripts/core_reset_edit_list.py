#!/usr/bin/env python3
# =============================================================================
# core_reset_edit_list.py : ECO 4 edit list from a routed netlist
# =============================================================================
"""Writes the pin moves that make the core's reset synchronizer take the fall
of core_rst_n on core_clk edges, and that clear the flops of west_ready and
east_valid from the root of the core's reset tree, in the netlist that a
layout holds.

The synchronizer's two flops keep their cells. The first takes core_rst_n on
D in place of its tie-high, and both take that tie-high on RESET_B in place
of core_rst_n. The core_rst_n net is the one on the first flop's RESET_B,
and it must reach the port through buffers alone.

The root of the reset tree is the first net past the test-mode multiplexer
that follows the second flop's output with its polarity, through buffers,
inverters and the multiplexer's functional input. The two port flops move
their RESET_B from their tree leaves to that root, and each leaf must reach
the root through buffers and an even number of inverters, so that the move
keeps the function."""

import argparse
import re
import sys
from pathlib import Path

from reset_edit_list import database_name, read_cells

CHAIN = "u_core_reset.stages"
PORT_FLOPS = {"u_ingest.ready": "west_ready = ready & ~ingest_hold", "u_out.east_valid": "east_valid"}
BUFFER = r"sg13g2_buf_\d+|sg13g2_dlygate\w*"
INVERTER = r"sg13g2_inv_\d+"
MUX = r"sg13g2_mux2_\d+"
NOR = r"sg13g2_nor2_\d+"
PORT_NAMES = set()
RTL_LINES = {
    ("0", "D"): "stages <= {stages[0], reset_in_n};",
    ("0", "RESET_B"): "always_ff @(posedge clk)",
    ("1", "RESET_B"): "always_ff @(posedge clk)",
}


def fail(message):
    print(f"core reset edit list: FAIL: {message}")
    sys.exit(1)


def find_flop(cells, prefix):
    pattern = re.escape(prefix.replace("[", "\\[").replace("]", "\\]")) + r"\$\w+"
    names = [name for name in cells if re.fullmatch(pattern, name) and "CLK" in cells[name][1]]
    if len(names) != 1:
        fail(f"{prefix} flops found: {names}")
    return names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--release", required=True, help="release whose layout the list is made for")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tap", help="a net of the reset tree with the root's polarity to take in place of "
                        "the root, where the root's own loads have no slack for the two wires")
    parser.add_argument("--buffer", nargs="+", default=[], metavar="FLOP=SPARE",
                        help="a spare buffer that drives a port flop's reset from the tap, named by the flop's "
                        "instance prefix, for a tap whose driver cannot take the flop's wire")
    parser.add_argument("--gate", nargs="+", default=[], metavar="FLOP=NOR:INVERTER:BUFFER",
                        help="spare cells that hold a port flop's output port low while the synchronizer's "
                        "output is low: a NOR of that output inverted, through the buffer, and of the flop's "
                        "output, through the inverter; the flop keeps its leaf")
    parser.add_argument("--spoil", choices=["not-tie", "not-reset", "odd-leaf"],
                        help="damage the netlist copy read, so that the check must fail")
    arguments = parser.parse_args()

    cells = read_cells(arguments.netlist)
    text = Path(arguments.netlist).read_text()
    PORT_NAMES.update(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "L_HI", "L_LO"):
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append((name, master, pin))

    first, second = (find_flop(cells, f"{CHAIN}[{stage}]") for stage in "01")
    tie_net = cells[first][1].get("D")
    reset_net = cells[first][1].get("RESET_B")
    if cells[second][1].get("RESET_B") != reset_net:
        fail(f"{second}/RESET_B is on {cells[second][1].get('RESET_B')}, not on {reset_net} as {first}/RESET_B")
    if arguments.spoil == "not-tie":
        drivers[tie_net] = ("spoiled", "sg13g2_buf_1", "X")
    if arguments.spoil == "not-reset":
        drivers[reset_net] = ("spoiled", "sg13g2_inv_1", "Y")
    if drivers.get(tie_net, (None, None))[1] != "sg13g2_tiehi":
        fail(f"{first}/D net {tie_net} is driven by {drivers.get(tie_net, (None, None))[1]}, not a tie-high")

    # The reset pins' net reaches core_rst_n through buffers alone
    net, buffers = reset_net, 0
    while net != "core_rst_n":
        if net not in drivers:
            fail(f"{first}/RESET_B net {reset_net} does not reach a driver at {net}")
        name, master, _ = drivers[net]
        if not re.fullmatch(BUFFER, master):
            fail(f"{first}/RESET_B net {reset_net} passes {master} {name}, not a buffer")
        buffers += 1
        net = cells[name][1]["A"]

    # The tree's root: from the second flop's output, through buffers and
    # inverters, one multiplexer on its A0 input, and on to the first net past
    # it with the output's polarity
    net, inverted, passed_mux, steps, mux_net, past_mux = cells[second][1]["Q"], False, False, [], None, 0
    mux_in_net, mux_in_inverted = None, False
    while not (passed_mux and not inverted):
        # Past the multiplexer the inverted net may also feed buffers of its
        # own polarity, and the way goes on through its inverter
        kinds = INVERTER if passed_mux else f"{BUFFER}|{INVERTER}|{MUX}"
        forward = [(name, master, pin) for name, master, pin in loads.get(net, []) if re.fullmatch(kinds, master)]
        if len(forward) != 1:
            fail(f"{net} on the way from {second}/Q feeds {len(forward)} cells of {kinds}, not one")
        name, master, pin = forward[0]
        if re.fullmatch(MUX, master):
            if passed_mux or pin != "A0":
                fail(f"{net} enters multiplexer {name} at {pin}, not at its functional input A0")
            passed_mux = True
            mux_in_net, mux_in_inverted = net, inverted
        elif re.fullmatch(INVERTER, master):
            inverted = not inverted
            past_mux += passed_mux
        steps.append(name)
        net = cells[name][1]["X" if "X" in cells[name][1] else "Y"]
        if re.fullmatch(MUX, master):
            mux_net = net
        if len(steps) > 8:
            fail(f"no root within 8 cells of {second}/Q")
    root = net

    # A tap other than the root reaches the multiplexer's output through
    # buffers and inverters, with as many inverters as the root modulo two
    def inverters_below(net, what):
        count, depth = 0, 0
        while net != mux_net:
            if net not in drivers:
                fail(f"{what} net {net} does not reach the multiplexer's output {mux_net}")
            name, master, _ = drivers[net]
            if re.fullmatch(INVERTER, master):
                count += 1
            elif not re.fullmatch(BUFFER, master):
                fail(f"{what} passes {master} {name} before the multiplexer's output {mux_net}")
            net = cells[name][1]["A"]
            depth += 1
            if depth > 64:
                fail(f"{what} does not reach {mux_net} within 64 cells")
        return count, depth

    tap = arguments.tap or root
    buffers_for = dict(entry.split("=", 1) for entry in arguments.buffer)
    gates_for = dict(entry.split("=", 1) for entry in arguments.gate)
    unknown = (set(buffers_for) | set(gates_for)) - set(PORT_FLOPS)
    if unknown:
        fail(f"--buffer names {sorted(unknown)}, not a port flop of {sorted(PORT_FLOPS)}")
    if arguments.tap:
        inverters, _ = inverters_below(tap, f"tap {tap}")
        if inverters % 2 != past_mux % 2:
            fail(f"tap {tap} has {inverters} inverters below {mux_net}, where the root {root} has {past_mux}")

    def spare_cell(name, kind, inputs, output):
        """A spare cell of the kind whose inputs are all on tie-lows and whose
        output is unconnected"""
        master, pins = cells.get(name, (None, {}))
        if not name.startswith("spare_") or not re.fullmatch(kind, master or ""):
            fail(f"{name} is not a spare cell of {kind} ({master})")
        for pin in inputs:
            if drivers.get(pins.get(pin), (None, None))[1] != "sg13g2_tielo":
                fail(f"{name}/{pin} net {pins.get(pin)} is not driven by a tie-low")
        if pins.get(output) is not None:
            fail(f"{name}/{output} is on {pins[output]}, not unconnected")
        return pins

    def gate_moves(prefix, flop, line, nor, inverter, buffer):
        """The port that the flop drives through one output buffer takes a
        spare NOR of the flop's output, inverted by a spare inverter, and of
        the synchronizer's output inverted, the functional input of the
        tree's multiplexer, through a spare buffer. The NOR is the flop's
        output while the synchronizer's output is high, and low while it is
        low."""
        if not mux_in_inverted:
            fail(f"{mux_in_net} at the multiplexer's functional input is not {second}/Q inverted")
        q_net = cells[flop][1]["Q"]
        ports = [(name, master) for name, master, pin in loads.get(q_net, [])
                 if re.fullmatch(BUFFER, master) and cells[name][1].get("X") in PORT_NAMES]
        if len(ports) != 1:
            fail(f"{flop}/Q net {q_net} drives {len(ports)} output buffers of ports, not one")
        out_buffer = ports[0][0]
        nor_pins = spare_cell(nor, NOR, ("A", "B"), "Y")
        inverter_pins = spare_cell(inverter, INVERTER, ("A",), "Y")
        buffer_pins = spare_cell(buffer, BUFFER, ("A",), "X")
        stem = f"eco4_{prefix.split('.')[-1]}"
        hold, inverted, gated = f"{stem}_hold", f"{stem}_n", f"{stem}_gated"
        for own in (hold, inverted, gated):
            if own in drivers or own in loads:
                fail(f"net {own} is in the netlist already")
        served = f"{line} & core_taken_n"
        return [(buffer, "A", buffer_pins["A"], mux_in_net, f"{served}: {second} inverted"),
                (buffer, "X", "-", hold, f"{served}: {second} inverted"),
                (inverter, "A", inverter_pins["A"], q_net, f"{served}: the flop's output, inverted"),
                (inverter, "Y", "-", inverted, f"{served}: the flop's output, inverted"),
                (nor, "A", nor_pins["A"], hold, served),
                (nor, "B", nor_pins["B"], inverted, served),
                (nor, "Y", "-", gated, served),
                (out_buffer, "A", q_net, gated, f"{served}: the port's output buffer")]

    # Each port flop's leaf reaches the multiplexer's output through buffers
    # and inverters, with as many inverters as the root modulo two
    moves = [(first, "D", tie_net, reset_net, RTL_LINES[("0", "D")]),
             (first, "RESET_B", reset_net, tie_net, RTL_LINES[("0", "RESET_B")]),
             (second, "RESET_B", reset_net, tie_net, RTL_LINES[("1", "RESET_B")])]
    for prefix, line in PORT_FLOPS.items():
        flop = find_flop(cells, prefix)
        leaf = cells[flop][1].get("RESET_B")
        if arguments.spoil == "odd-leaf" and prefix == "u_out.east_valid":
            # The leaf's buffer read as an inverter
            drivers[leaf] = (drivers[leaf][0], "sg13g2_inv_1", "Y")
        inversions, depth = inverters_below(leaf, f"{flop}/RESET_B net {leaf}")
        if inversions % 2 != past_mux % 2:
            fail(f"{flop}/RESET_B net {leaf} has {inversions} inverters below {mux_net}, where the root {root} "
                 f"has {past_mux}")
        if leaf == tap:
            fail(f"{flop}/RESET_B is already on {tap}")
        left = len(loads.get(leaf, [])) - 1
        if prefix in gates_for:
            moves += gate_moves(prefix, flop, line, *gates_for[prefix].split(":"))
            continue
        if prefix in buffers_for:
            # The spare buffer's input leaves its tie-low for the tap, and its
            # output, unconnected until now, drives the flop's reset alone
            spare = buffers_for[prefix]
            master, pins = cells.get(spare, (None, {}))
            if not spare.startswith("spare_") or not re.fullmatch(BUFFER, master or ""):
                fail(f"{spare} is not a spare buffer ({master})")
            tie = pins.get("A")
            if drivers.get(tie, (None, None))[1] != "sg13g2_tielo":
                fail(f"{spare}/A net {tie} is driven by {drivers.get(tie, (None, None))[1]}, not a tie-low")
            if pins.get("X") is not None:
                fail(f"{spare}/X is on {pins['X']}, not unconnected")
            own = f"eco4_{prefix.split('.')[-1]}_reset_n"
            if own in drivers or own in loads:
                fail(f"net {own} is in the netlist already")
            moves.append((spare, "A", tie, tap, f"{line}: the flop's reset, buffered"))
            moves.append((spare, "X", "-", own, f"{line}: the flop's reset, buffered"))
            moves.append((flop, "RESET_B", leaf, own, f"{line}: leaf {depth} cells below the multiplexer, "
                          f"{left} loads left"))
            continue
        moves.append((flop, "RESET_B", leaf, tap, f"{line}: leaf {depth} cells below the multiplexer, {left} loads left"))

    width = max(len(cell) for cell, *_ in moves)
    net_width = max(12, *(len(net) for _, _, old, new, _ in moves for net in (old, new)))
    lines = [f"# ECO 4 edit list on release {arguments.release}, written by scripts/core_reset_edit_list.py from",
             "# its final netlist. Do not edit.",
             f"# core_rst_n reaches {reset_net} through {buffers} buffers; the reset tree's root is {root},",
             f"# {len(steps)} cells past {second}/Q ({' '.join(steps)})" +
             (f"; the port flops take {tap}" if tap != root else "") +
             (f", through spare buffers" if buffers_for else "") +
             (f", the ports of {' '.join(sorted(gates_for))} gated by spare cells" if gates_for else ""),
             f"{'cell':{width}}  {'pin':7}  {'old net':{net_width}}  {'new net':{net_width}}  RTL line served  stands for"]
    for cell, pin, old, new, served in moves:
        lines.append(f"{cell:{width}}  {pin:7}  {old:{net_width}}  {new:{net_width}}  {served}  -")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"core reset edit list: {len(moves)} moves, core_rst_n on {reset_net}, tie-high {tie_net}, "
          f"tree root {root}, port flops on {tap}, {arguments.out}")


if __name__ == "__main__":
    main()
