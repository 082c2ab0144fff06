#!/usr/bin/env python3
# =============================================================================
# apply_edit_list.py : ECO edit list applied to a gate netlist
# =============================================================================
"""Writes a copy of a flat gate netlist with the pin moves of an edit list.

Every move must find its pin on the old net that the list names. With
--pair, each spare flop that the list says stands for an RTL register takes
that register's instance name from a netlist of the RTL, in the copy only,
so that an equivalence check can pair the two."""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    """A database name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def database_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def read_edits(path):
    edits = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("cell "):
            continue
        words = line.split()
        stands_for = words[-1] if len(words) > 4 and words[-1] != "-" and "." in words[-1] else None
        edits.append((words[0], words[1], words[2], words[3], stands_for))
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("edit_list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pair", metavar="NETLIST", help="netlist of the RTL whose register names the copy takes")
    parser.add_argument("--rename-only", action="store_true", help="take the names of --pair, and move no pin")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    edits = read_edits(arguments.edit_list)
    by_cell = {}
    for cell, pin, old, new, stands_for in edits:
        by_cell.setdefault(cell, []).append((pin, old, new, stands_for))

    # Instance statements: CELL NAME ( .PIN(NET), ... );
    statement = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
    renames = {}
    if arguments.pair:
        reference = Path(arguments.pair).read_text()
        for cell, moves in by_cell.items():
            # The flop is the cell whose D moves; its clock gate's row names the
            # register it serves, and keeps its own name
            registers = {stands for pin, _, _, stands in moves if stands and pin == "D"}
            for register in registers:
                pattern = re.compile(r"^\s*(?!wire\b|input\b|output\b)\w+\s+(\\" + re.escape(register)
                                     + r"(?:\$\S*)?)\s+\(", re.M)
                found = pattern.findall(reference)
                if len(found) != 1:
                    print(f"apply edit list: FAIL: {len(found)} registers named {register} in {arguments.pair}")
                    sys.exit(1)
                renames[cell] = found[0]

    new_nets = set()
    done = set()

    def rewrite(match):
        indent, master, name, body = match.groups()
        cell = database_name(name)
        if cell not in by_cell:
            return match.group(0)
        pins = [(pin, database_name(net)) for pin, net in connection.findall(body)]
        pins = dict(pins)
        for pin, old, new, _ in ([] if arguments.rename_only else by_cell[cell]):
            current = pins.get(pin) or "-"
            if current != old:
                raise ValueError(f"{cell}/{pin} is on {current}, not {old}")
            if new == "-":
                pins.pop(pin, None)
            else:
                pins[pin] = new
                new_nets.add(new)
        done.add(cell)
        label = renames.get(cell, verilog_name(cell))
        joined = ",\n".join(f"{indent}    .{pin}({verilog_name(net)})" for pin, net in pins.items())
        return f"{indent}{master} {label} (\n{joined});"

    try:
        text = statement.sub(rewrite, text)
    except ValueError as error:
        print(f"apply edit list: FAIL: {error}")
        sys.exit(1)
    missing = set(by_cell) - done
    if missing:
        print(f"apply edit list: FAIL: cells not found: {sorted(missing)[:5]}")
        sys.exit(1)

    # Wires for nets that the netlist does not declare yet
    declared = {database_name(name) for name in re.findall(r"^\s*wire\s+(\\\S+\s|\w+)\s*;", text, re.M)}
    declared |= {database_name(name) for name in re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+\s|\w+)",
                                                            text, re.M)}
    wires = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(new_nets - declared))
    first = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first.start()] + "\n" + wires + text[first.start():] if wires else text
    Path(arguments.out).write_text(text)
    print(f"apply edit list: {len(edits)} moves on {len(done)} cells, {len(new_nets - declared)} new nets, "
          f"{len(renames)} registers paired, {arguments.out}")


if __name__ == "__main__":
    main()
