#!/usr/bin/env python3
# =============================================================================
# cone_cells.py : register fan-in cones of a netlist, by cell kind
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

from eco_patch import Netlist, read_liberty

# Kinds in report order, with the base names (no prefix, no drive) they take
KINDS = [
    ("FLOP",       r"s?dfrbpq?|s?dfrbp|dllrq|dlhq"),
    ("CLOCK GATE", r"s?lgcp"),
    ("NAND",       r"nand[234]b?"),
    ("NOR",        r"nor[234]b?"),
    ("AND/OR",     r"and[234]|or[234]"),
    ("AOI",        r"a2[12]oi|a22[12]oi|a221oi|a211oi"),
    ("OAI",        r"o2[12]ai|o221ai|o211ai"),
    ("AO",         r"a2[12]o|a221o"),
    ("MUX",        r"mux[24]"),
    ("XOR/XNOR",   r"xn?or2"),
    ("INV",        r"inv"),
    ("BUF",        r"buf|dlygate\w*"),
    ("TIE",        r"tie(hi|lo)"),
]

DATA_PINS = ("D", "GATE")


def kind_of(master):
    match = re.fullmatch(r"sg13g2_(\w+?)(_\d+)?", master)
    if not match:
        raise ValueError(f"cell master {master} has no kind")
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, match.group(1)):
            return kind
    raise ValueError(f"cell master {master} has no kind")


def display(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def group_of(name):
    name = re.sub(r"\$.*$", "", display(name))
    return re.sub(r"\[\d+\]$", "", name)


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_nets = set()
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell is None:
                    self.macro_nets.add(net)
                elif pin in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.inputs = set(netlist.inputs)

    def is_logic(self, name):
        cell = self.cells.get(self.netlist.instances[name].cell)
        return cell is not None and not cell.sequential

    def input_nets(self, name):
        instance = self.netlist.instances[name]
        outputs = self.cells[instance.cell].outputs
        return [net for pin, net in instance.pins.items() if pin not in outputs and net is not None]

    def cone(self, start_nets):
        """Logic cells behind the nets, and the registers, macros and ports
        where the cone stops."""
        logic = set()
        boundary = set()
        stack = list(start_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                if net in self.inputs:
                    boundary.add(f"port {display(net)}")
                elif net in self.macro_nets:
                    boundary.add("macro")
                else:
                    raise ValueError(f"net {display(net)} has no driver")
            elif self.is_logic(driver):
                if driver not in logic:
                    logic.add(driver)
                    stack.extend(self.input_nets(driver))
            else:
                boundary.add(group_of(driver))
        return logic, boundary

    def sources(self, logic):
        """Registers, by group, in the fan-in of each cell of the cone."""
        reach = {}

        def walk(name):
            if name in reach:
                return reach[name]
            found = set()
            for net in self.input_nets(name):
                driver = self.driver.get(net)
                if driver is None:
                    continue
                if driver in logic:
                    found |= walk(driver)
                elif not self.is_logic(driver):
                    found.add(group_of(driver))
            reach[name] = found
            return found

        for name in sorted(logic):
            walk(name)
        return reach

    def exclusive(self, logic, endpoints):
        """Cells of the cone whose every load lies inside it or at the
        selected endpoints."""
        inside = {}

        def check(name):
            if name in inside:
                return inside[name]
            inside[name] = False
            instance = self.netlist.instances[name]
            outputs = self.cells[instance.cell].outputs
            result = True
            for pin, net in instance.pins.items():
                if pin not in outputs or net is None:
                    continue
                if net in self.netlist.outputs:
                    result = False
                for load, load_pin in self.loads.get(net, []):
                    if (load, load_pin) in endpoints:
                        continue
                    if load not in logic or not check(load):
                        result = False
            inside[name] = result
            return result

        return {name for name in logic if check(name)}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def class_of(group):
    return re.sub(r"\[\d+\]", "[#]", group)


def class_table(title, shares, bits, out):
    kinds = [kind for kind, _ in KINDS if any(share.get(kind) for share in shares.values())]
    out.write(f"{title}\n")
    out.write(f"  {'register':32s} {'flops':>6s} {'cells':>8s} {'per flop':>9s}  "
              + " ".join(f"{kind[:8]:>8s}" for kind in kinds) + "\n")
    for owner in sorted(shares):
        total = sum(shares[owner].values())
        per_flop = f"{total / bits[owner]:9.2f}" if bits.get(owner) else f"{'':9s}"
        out.write(f"  {owner:32s} {bits.get(owner, 0):6d} {total:8.1f} {per_flop}  "
                  + " ".join(f"{shares[owner].get(kind, 0.0):8.1f}" for kind in kinds) + "\n")
    total = sum(sum(share.values()) for share in shares.values())
    out.write(f"  {'total':32s} {sum(bits[owner] for owner in shares):6d} {total:8.1f}\n\n")


def kind_table(title, counts, out):
    total = sum(counts.values())
    out.write(f"{title}\n")
    out.write(f"  {'kind':12s} {'cells':>8s} {'share':>7s}\n")
    for kind, _ in KINDS:
        if counts.get(kind):
            out.write(f"  {kind:12s} {counts[kind]:8.1f} {100.0 * counts[kind] / total:6.1f}%\n")
    out.write(f"  {'total':12s} {total:8.1f}\n\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True,
                        help="pattern that the cone's registers and clock gates match in full")
    parser.add_argument("--pins", nargs="+", default=list(DATA_PINS))
    parser.add_argument("--macros", default=r"RM_IHPSG13_\w+", help="masters read as macros")
    parser.add_argument("--groups", action="store_true", help="cells by register, shared cells divided")
    parser.add_argument("--by-source", action="store_true",
                        help="cells by the registers that feed them, shared cells divided")
    parser.add_argument("--control", help="sources that take no share, such as the address")
    parser.add_argument("--through", help="keep only cone cells fed by these source registers")
    parser.add_argument("--masters", action="store_true")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, cells)
    macro = re.compile(arguments.macros)
    for instance in netlist.instances.values():
        if instance.cell in cells:
            kind_of(instance.cell)
        elif not macro.fullmatch(instance.cell):
            print(f"cone_cells: {instance.cell} is neither in the Liberty files nor a macro", file=sys.stderr)
            return 1

    # Registers and their data pins
    pattern = re.compile(arguments.registers)
    starts = defaultdict(list)
    flops = defaultdict(int)
    selected = []
    for name, instance in sorted(netlist.instances.items()):
        cell = cells.get(instance.cell)
        if cell is None or not cell.sequential or not pattern.fullmatch(display(name)):
            continue
        flops[group_of(name)] += 1
        selected.append(name)
        for pin in arguments.pins:
            if instance.pins.get(pin) is not None:
                starts[group_of(name)].append((name, pin, instance.pins[pin]))
    if not starts:
        print(f"cone_cells: no register matches {arguments.registers}", file=sys.stderr)
        return 1

    # Whole cone
    endpoints = {(name, pin) for entries in starts.values() for name, pin, _ in entries}
    logic, boundary = graph.cone(net for entries in starts.values() for _, _, net in entries)
    if arguments.through:
        through = re.compile(arguments.through)
        reach = graph.sources(logic)
        logic = {name for name in logic if any(through.fullmatch(source) for source in reach[name])}
        if not logic:
            print(f"cone_cells: no cone cell is fed by {arguments.through}", file=sys.stderr)
            return 1
    exclusive = graph.exclusive(logic, endpoints)
    masters = defaultdict(int)
    for name in logic:
        masters[netlist.instances[name].cell] += 1
    counts = defaultdict(float)
    for master, count in masters.items():
        counts[kind_of(master)] += count
    alone = defaultdict(float)
    for name in exclusive:
        alone[kind_of(netlist.instances[name].cell)] += 1

    out = sys.stdout
    register_kinds = defaultdict(int)
    for name in selected:
        register_kinds[kind_of(netlist.instances[name].cell)] += 1
    out.write(f"registers: {len(selected)} in {len(flops)} groups, "
              + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(register_kinds.items()))
              + f"; data pins {sum(len(entries) for entries in starts.values())}\n")
    out.write(f"cone cells: {len(logic)}, reaching only these pins: {len(exclusive)}\n")
    out.write(f"cone stops at {len(boundary)} sources\n\n")
    kind_table("cone by kind", counts, out)
    kind_table("cells reaching only these pins, by kind", alone, out)

    if arguments.masters:
        out.write("cone by master\n")
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            out.write(f"  {master:24s} {count:6d}\n")
        out.write("\n")

    # Sources outside the selection
    outside = sorted(source for source in boundary if source not in flops)
    out.write(f"sources outside the selection: {len(outside)}\n")
    for source in outside:
        out.write(f"  {source}\n")
    out.write("\n")

    if arguments.by_source:
        control = re.compile(arguments.control) if arguments.control else None
        reach = graph.sources(logic)
        shares = defaultdict(lambda: defaultdict(float))
        for name in logic:
            data = sorted(source for source in reach[name] if not (control and control.fullmatch(source)))
            owners = [class_of(source) for source in data] or ["control"]
            for owner in owners:
                shares[owner][kind_of(netlist.instances[name].cell)] += 1.0 / len(owners)
        bits = defaultdict(int)
        for name, instance in netlist.instances.items():
            if instance.cell in cells and cells[instance.cell].sequential:
                bits[class_of(group_of(name))] += 1
        class_table("cone by source register", shares, bits, out)

    if arguments.groups:
        shares = defaultdict(lambda: defaultdict(float))
        sharers = defaultdict(int)
        cones = {}
        for group, entries in starts.items():
            cones[group], _ = graph.cone(net for _, _, net in entries)
            for name in cones[group]:
                sharers[name] += 1
        bits = defaultdict(int)
        for group, entries in starts.items():
            bits[class_of(group)] += flops[group]
            for name in cones[group]:
                shares[class_of(group)][kind_of(netlist.instances[name].cell)] += 1.0 / sharers[name]
        class_table("cone by register, shared cells divided", shares, bits, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
