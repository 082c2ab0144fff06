#!/usr/bin/env python3
# =============================================================================
# eco2_edit_list.py : ECO 2 edit list on release 2.3's spare sets
# =============================================================================
"""Maps the synthesized ECO 2 change onto spare cells of release 2.3.

The source nets of the change are proved equal to their RTL terms over
every pattern of their cones' registers and ports. The change's cells are
then taken from the free spare cells of the chosen sets, kind by kind, and
the result is written as an edit list of pin moves. The edited netlist must
give every touched net one driver and stay within the fanout limit.
"""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import Netlist, compile_function, read_liberty  # noqa: E402

FANOUT_LIMIT = 8
MAX_SUPPORT = 24


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist views
# -----------------------------------------------------------------------------


def escaped(name):
    """RTL register bit name as the netlist keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for inst in netlist.instances.values():
            cell = cells.get(inst.cell)
            if cell is None:
                continue
            for pin, net in inst.pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        self.ports = set(netlist.inputs)

    def is_output(self, inst, pin):
        return pin in self.cells[self.netlist.instances[inst].cell].outputs

    def sequential_output(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return False
        return self.cells[self.netlist.instances[driver[0]].cell].sequential

    def cone(self, net):
        """Combinational cells behind a net, and the registers and ports
        that end it."""
        inside, support, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in self.ports:
                support.add(current)
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise Failure(f"net {current} has no driver")
            inst = self.netlist.instances[driver[0]]
            cell = self.cells[inst.cell]
            if cell.sequential:
                support.add(current)
                continue
            if inst.name in inside:
                continue
            inside.add(inst.name)
            for pin in cell.inputs:
                stack.append(inst.pins.get(pin))
        return inside, support


# -----------------------------------------------------------------------------
# Source proofs
# -----------------------------------------------------------------------------


class Bits:
    def __init__(self, value, mask):
        self.value = value & mask
        self.mask = mask

    def __and__(self, other):
        return Bits(self.value & other.value, self.mask)

    def __or__(self, other):
        return Bits(self.value | other.value, self.mask)

    def __xor__(self, other):
        return Bits(self.value ^ other.value, self.mask)

    def __invert__(self):
        return Bits(self.mask ^ self.value, self.mask)


def pattern(index, count):
    """Variable index over all 2**count patterns, as one integer."""
    block = 1 << index
    value = ((1 << block) - 1) << block
    span = 2 * block
    total = 1 << count
    while span < total:
        value |= value << span
        span *= 2
    return value & ((1 << total) - 1)


def prove(design, net, term, extra_names=()):
    """Compares a net with its RTL term on every pattern of the net's cone.
    Returns the cone's size and support."""
    inside, support = design.cone(net)
    for name in support:
        if name not in design.ports and not design.sequential_output(name):
            raise Failure(f"{net}: support net {name} is neither a port nor a register output")
    names = sorted(set(support) | set(extra_names))
    if len(names) > MAX_SUPPORT:
        raise Failure(f"{net}: {len(names)} support nets, above the {MAX_SUPPORT} that are enumerated")
    count = len(names)
    mask = (1 << (1 << count)) - 1
    values = {name: pattern(index, count) for index, name in enumerate(names)}
    used = set()

    def lookup(name):
        if name not in values:
            raise Failure(f"{net}: term names {name}, which is outside the net's cone")
        used.add(name)
        return Bits(values[name], mask)

    def reg(name):
        return lookup(escaped(name))

    def port(name):
        return lookup(name)

    def eq(name, high, low, value):
        result = Bits(mask, mask)
        for bit in range(low, high + 1):
            signal = lookup(escaped(f"{name}[{bit}]"))
            result = result & (signal if (value >> (bit - low)) & 1 else ~signal)
        return result

    def either(items):
        result = Bits(0, mask)
        for item in items:
            result = result | item
        return result

    expected = eval(" ".join(term.split()), {"__builtins__": {"range": range}, "reg": reg, "port": port,
                                             "eq": eq, "either": either})

    # The cone, bit-parallel over every pattern
    eco_patch.MASK = mask
    functions = {}
    cache = dict(values)

    def value(current):
        if current in cache:
            return cache[current]
        inst_name, pin = design.driver[current]
        inst = design.netlist.instances[inst_name]
        cell = design.cells[inst.cell]
        key = (inst.cell, pin)
        if key not in functions:
            functions[key] = compile_function(cell.outputs[pin])
        result = functions[key]({input_pin: value(inst.pins.get(input_pin)) for input_pin in cell.inputs})
        cache[current] = result
        return result

    actual = value(net) & mask
    if actual != expected.value:
        differ = actual ^ expected.value
        first = (differ & -differ).bit_length() - 1
        setting = {name: (first >> index) & 1 for index, name in enumerate(names)}
        raise Failure(f"{net}: differs from its term, first at {setting}")
    return len(inside), len(support), 1 << count


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------


def read_locations(def_path):
    locations = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return locations


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# -----------------------------------------------------------------------------
# Spare inventory
# -----------------------------------------------------------------------------


def free_spares(design, index):
    """Free spare logic cells of a set by kind: every input on one of the
    set's tie nets and the output unloaded."""
    prefix = f"spare_{index}_"
    free = defaultdict(list)
    for name, inst in sorted(design.netlist.instances.items()):
        if not name.startswith(prefix) or re.search(r"_(flop|clock_gate|reset_buffer|tie)_?\d*$", name):
            continue
        cell = design.cells[inst.cell]
        inputs_tied = all(re.match(f"{prefix}low_\\d+$", inst.pins.get(pin) or "") for pin in cell.inputs)
        outputs_free = all(not design.loads.get(inst.pins.get(pin)) for pin in cell.outputs)
        if inputs_tied and outputs_free:
            free[inst.cell].append(name)
    return free


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="release 2.3 final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release 2.3 final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--change", required=True, help="synthesized change netlist")
    parser.add_argument("--set", action="append", default=[], help="GROUP=INDEX, in place of the map's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spoil", choices=["double-driver", "undriven"],
                        help="add one faulty edit, which the checks must reject")
    arguments = parser.parse_args()

    plan = tomllib.load(open(arguments.map, "rb"))
    cells = read_liberty(arguments.liberty)
    design = Design(Netlist(arguments.netlist), cells)
    change = Netlist(arguments.change)
    locations = read_locations(arguments.def_path)
    report = []
    sets = dict(plan["sets"])
    for item in arguments.set:
        group, index = item.split("=")
        if group not in sets:
            raise Failure(f"no set group {group}")
        sets[group] = int(index)
    register = plan["register"]

    # Named terms, expanded until none is left
    named = plan.get("terms", {})

    def expand(term):
        for _ in range(10):
            term = re.sub(r"\$(\w+)", lambda match: "(" + named[match.group(1)] + ")", term)
            if "$" not in term:
                return term
        raise Failure(f"term {term[:60]} does not expand")
    for source in plan["source"]:
        source["term"] = expand(source["term"])
    register["gate_term"] = expand(register["gate_term"])

    # Sources, each candidate net proved
    report.append("Fixed sources, each net proved equal to its RTL term on every pattern of its cone")
    report.append(f"{'port':26s} {'net':30s} {'cells':>5s} {'inputs':>6s} {'patterns':>9s}  term")
    proven = {}
    for source in plan["source"]:
        proven[source["port"]] = []
        for net in source["nets"]:
            size, inputs, patterns = prove(design, net, source["term"])
            proven[source["port"]].append(net)
            report.append(f"{source['port']:26s} {net:30s} {size:5d} {inputs:6d} {patterns:9d}  "
                          f"{' '.join(source['term'].split())[:60]}")
    for net in register["gate_nets"]:
        size, inputs, patterns = prove(design, net, register["gate_term"])
        report.append(f"{'clock gate enable':26s} {net:30s} {size:5d} {inputs:6d} {patterns:9d}  "
                      f"{' '.join(register['gate_term'].split())[:60]}")
    report.append("")

    # Change cells, each in the set of the output it serves
    group_of_port = {output["port"]: output["set"] for output in plan["output"]}
    group_of_port[register["next"]] = register["set"]
    change_driver = {}
    change_loads = defaultdict(list)
    for inst in change.instances.values():
        cell = cells[inst.cell]
        for pin, net in inst.pins.items():
            if pin in cell.outputs:
                change_driver[net] = inst.name
            else:
                change_loads[net].append((inst.name, pin))

    def groups_reached(inst_name, seen=None):
        seen = seen or set()
        inst = change.instances[inst_name]
        found = set()
        for pin, net in inst.pins.items():
            if pin not in cells[inst.cell].outputs:
                continue
            if net in group_of_port:
                found.add(group_of_port[net])
            for load, _ in change_loads.get(net, []):
                if load not in seen:
                    seen.add(load)
                    found |= groups_reached(load, seen)
        return found

    needed = defaultdict(Counter)
    group_of_cell = {}
    for name, inst in change.instances.items():
        groups = groups_reached(name)
        if len(groups) != 1:
            raise Failure(f"change cell {name} serves sets {sorted(groups)}, not one")
        group_of_cell[name] = groups.pop()
        needed[group_of_cell[name]][inst.cell] += 1

    # Spare counts by kind before any edit
    report.append("Spare cells by kind in the chosen sets, before the edit")
    report.append(f"{'set':14s} {'kind':18s} {'free':>4s} {'needed':>6s}")
    free = {group: free_spares(design, index) for group, index in sets.items()}
    short = []
    for group, index in sets.items():
        kinds = sorted(set(free[group]) | set(needed[group]))
        for kind in kinds:
            have, want = len(free[group].get(kind, [])), needed[group][kind]
            report.append(f"{group + ' ' + str(index):14s} {kind:18s} {have:4d} {want:6d}")
            if want > have:
                short.append(f"set {index} lacks {want - have} {kind}")
    if short:
        raise Failure("; ".join(short))
    report.append("")

    # Cells taken in order of their names
    assigned = {}
    for name in sorted(change.instances):
        group = group_of_cell[name]
        assigned[name] = free[group][change.instances[name].cell].pop(0)

    index = sets[register["set"]]
    flop = f"spare_{index}_{register['flop']}"
    gate = f"spare_{index}_clock_gate"
    for name in (flop, gate, f"spare_{index}_reset_buffer"):
        if name not in design.netlist.instances:
            raise Failure(f"set {index} has no {name}")
    flop_inst = design.netlist.instances[flop]
    gate_inst = design.netlist.instances[gate]
    flop_q = flop_inst.pins["Q"]

    # Nets of the change: sources, the new flop, and new nets
    edits = []
    added_loads = Counter()

    # A source may name its nets for one set group, where the nearest driver
    # is late (the far end of a buffer chain)
    preferred = {source["port"]: source.get("prefer", {}) for source in plan["source"]}

    def choose(port, at, group):
        listed = preferred.get(port, {}).get(group) or proven[port]
        candidates = [net for net in listed if net in proven[port]
                      and len(design.loads.get(net, [])) + added_loads[net] < FANOUT_LIMIT]
        if not candidates:
            raise Failure(f"every net of {port} is at the fanout limit")
        return min(candidates, key=lambda net: distance(locations[design.driver[net][0]], at))

    def new_net(net):
        return f"eco2_{net.strip('_')}"

    # Every net that a change cell drives becomes a new net
    port_net = {register["port"]: flop_q}
    for name in sorted(change.instances):
        inst = change.instances[name]
        for pin, net in inst.pins.items():
            if pin in cells[inst.cell].outputs:
                port_net[net] = new_net(net if net in change.outputs else f"{assigned[name]}_{pin}")

    for name in sorted(change.instances):
        inst = change.instances[name]
        spare = assigned[name]
        spare_inst = design.netlist.instances[spare]
        served = groups_reached_ports(change, cells, change_loads, name)
        line = next((output["line"] for output in plan["output"] if output["port"] in served), register["line"])
        for pin, net in sorted(inst.pins.items()):
            old = spare_inst.pins.get(pin) or "-"
            if net in port_net:
                target = port_net[net]
            elif net in change.inputs:
                target = choose(net, locations[spare], group_of_cell[name])
            else:
                raise Failure(f"change net {net} has no driver")
            edits.append([spare, pin, old, target, line, ""])
            if pin not in cells[inst.cell].outputs:
                added_loads[target] += 1

    # Register: D, and the gate enable moved off the first flop's Q
    next_net = port_net[register["next"]]
    edits.append([flop, "D", flop_inst.pins["D"], next_net, register["line"], register["rtl"]])
    gate_net = min(register["gate_nets"],
                   key=lambda net: distance(locations[design.driver[net][0]], locations[gate]))
    edits.append([gate, "GATE", gate_inst.pins["GATE"], gate_net, register["gate_line"], register["rtl"]])
    added_loads[gate_net] += 1
    added_loads[next_net] += 1

    # Points of insertion
    for output in plan["output"]:
        for item in output["pins"]:
            inst_name, pin = item.split("/")
            old = design.netlist.instances[inst_name].pins[pin]
            edits.append([inst_name, pin, old, port_net[output["port"]], output["line"], ""])

    if arguments.spoil == "double-driver":
        first = f"spare_{index}_flop_0"
        edits.append([first, "Q", design.netlist.instances[first].pins["Q"], gate_net,
                      "spoiled: the first flop's Q also drives the enable", ""])
    elif arguments.spoil == "undriven":
        edits.append([gate, "GATE", gate_net, "eco2_nothing", "spoiled: a net with no driver", ""])

    # Apply to a copy of the connectivity and check it
    pins_of = {name: dict(inst.pins) for name, inst in design.netlist.instances.items()}
    for inst_name, pin, old, new, _, _ in edits:
        current = pins_of[inst_name].get(pin) or "-"
        if current != old and not (old == "-" and current == "-"):
            raise Failure(f"{inst_name}/{pin} is on {current}, not {old}")
        pins_of[inst_name][pin] = new
    touched = {row[2] for row in edits if row[2] != "-"} | {row[3] for row in edits}
    drivers, loads = Counter(), Counter()
    for inst_name, pins in pins_of.items():
        cell = cells.get(design.netlist.instances[inst_name].cell)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net in touched:
                if pin in cell.outputs:
                    drivers[net] += 1
                else:
                    loads[net] += 1
    faults = []
    for net in sorted(touched):
        count = drivers[net] + (1 if net in design.ports else 0)
        if count != 1:
            faults.append(f"net {net} has {count} drivers")
        if loads[net] > FANOUT_LIMIT:
            faults.append(f"net {net} has {loads[net]} loads, above {FANOUT_LIMIT}")
    if faults:
        raise Failure("; ".join(faults))

    # Reset of the new flop: the set's reset buffer and CTRL's flops share a root
    def reset_root(net):
        chain = [net]
        while net in design.driver:
            inst = design.netlist.instances[design.driver[net][0]]
            cell = cells[inst.cell]
            if cell.sequential or len(cell.inputs) != 1:
                break
            net = inst.pins[cell.inputs[0]]
            chain.append(net)
        return chain

    spare_chain = reset_root(flop_inst.pins["RESET_B"])
    ctrl_chain = reset_root(design.netlist.instances[register["ctrl_flops"]].pins["RESET_B"])
    if spare_chain[-1] != ctrl_chain[-1]:
        raise Failure(f"the new flop's reset root {spare_chain[-1]} is not CTRL's {ctrl_chain[-1]}")
    report.append(f"Reset of {flop}: {len(spare_chain) - 1} buffers to {spare_chain[-1]}, CTRL's flops "
                  f"{len(ctrl_chain) - 1} to the same root; no reset pin moves")
    report.append("")

    report.append("Touched nets after the edit: drivers and loads")
    for net in sorted(touched):
        report.append(f"  {net:34s} drivers {drivers[net] + (1 if net in design.ports else 0)}  loads {loads[net]}")

    rows = [["cell", "pin", "old net", "new net", "RTL line served", "stands for"]]
    rows += [[str(item) if item else "-" for item in row] for row in edits]
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    with open(arguments.out, "w") as handle:
        handle.write("# ECO 2 edit list on release 2.3, written by scripts/eco2_edit_list.py from\n")
        handle.write("# eco/eco2_map.toml and the synthesized eco/eco2_change.sv. Do not edit.\n")
        handle.write(f"# sets: {' '.join(f'{group}={index}' for group, index in sets.items())}\n")
        for row in rows:
            handle.write("  ".join(row[column].ljust(widths[column]) for column in range(5)) + "  " + row[5] + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"edit list: {len(edits)} pin moves, {arguments.out}")


def groups_reached_ports(change, cells, change_loads, name, seen=None):
    """Output ports of the change that a cell reaches."""
    seen = seen or set()
    inst = change.instances[name]
    found = set()
    for pin, net in inst.pins.items():
        if pin not in cells[inst.cell].outputs:
            continue
        if net in change.outputs:
            found.add(net)
        for load, _ in change_loads.get(net, []):
            if load not in seen:
                seen.add(load)
                found |= groups_reached_ports(change, cells, change_loads, load, seen)
    return found


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco2 edit list: FAIL: {failure}")
        sys.exit(1)
