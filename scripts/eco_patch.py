#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : logic patch from a resynthesized netlist
# =============================================================================
"""Derives the cells that a routed netlist needs to match a resynthesized one.

Both netlists are simulated from the same random values at their registers,
inputs and macro outputs, which keep their names through the layout. A
register, macro input or output of the new netlist whose function differs
from the old one, or that the old one lacks, is rebuilt from the new
netlist's cells, down to the nets whose function the old netlist already
has. The result is a Tcl file of lists that the layout's ECO script reads.
"""

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1

# A net that is one (or zero) in fewer than 1 of 64 patterns is never taken
# from the old netlist by its signature. Such a net (an address decode, say)
# could equal an old net on every pattern and still differ from it, so its
# cells are copied instead, down to nets that change often enough.
MIN_WEIGHT = PATTERNS // 64

# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body) is not None
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(function):
    """Liberty function as a Python expression over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function}")
    code = compile(expression, function, "eval")
    return lambda v: eval(code, {"MASK": MASK, "v": v})


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for net in declared_bits(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).append(net)
            elif words[0] in ("wire", "inout", "tri"):
                continue
            elif words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.add_instance(path, statement)

    def add_instance(self, path, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: cannot read {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
            nets = parse_nets(pin.group(2))
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin.group(1)}[{bit}]"] = net
        self.instances[plain(name)] = Instance(cell, plain(name), pins)


def split_statements(body):
    statement = []
    index = 0
    start = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            yield body[start:index].strip()
            start = index + 1
        index += 1


def declared_bits(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    names = [plain(name) for name in (match.group(3) if match else text).split(",")]
    if not match:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


def parse_nets(text):
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{"):
        items = re.findall(r"\\\S+|[^,{}\s]+", text)
        return [plain(item) for item in items]
    return [plain(text)]


def plain(name):
    """A Verilog name as the database keeps it: brackets inside an escaped
    name are escaped, and only a bus bit keeps them bare."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------


def random_bits(key):
    """Random patterns of a named anchor, the same in both netlists."""
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


FLOP_OUTPUTS = {"Q": False, "Q_N": True}


class Model:
    """Signatures of every net of a netlist, from its anchors."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.anchor = {}
        for net in netlist.inputs:
            self.set_anchor(net, f"port:{net}")
        functions = {}
        pending = []
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if instance.cell in macros:
                for pin, net in instance.pins.items():
                    if net is None:
                        continue
                    if macros[instance.cell](pin) == "output":
                        self.set_anchor(net, f"macro:{instance.name}/{pin}")
                        self.driver[net] = (instance.name, pin)
                    else:
                        self.loads[net].append((instance.name, pin))
                continue
            if cell is None:
                raise ValueError(f"cell {instance.cell} of {instance.name} is not in the Liberty files")
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
            if cell.sequential:
                for pin, net in instance.pins.items():
                    if pin in cell.outputs and net is not None:
                        if pin in FLOP_OUTPUTS:
                            base = random_bits(f"register:{instance.name}")
                            self.value[net] = (MASK ^ base) if FLOP_OUTPUTS[pin] else base
                            self.anchor[net] = f"register:{instance.name}/{pin}"
                        else:
                            self.set_anchor(net, f"clock:{instance.name}/{pin}")
                continue
            for pin, function in cell.outputs.items():
                if function is None:
                    raise ValueError(f"output {pin} of {instance.cell} has no function")
                functions[(instance.cell, pin)] = functions.get((instance.cell, pin)) \
                    or compile_function(function)
            pending.append(instance)
        self.evaluate(pending, cells, functions)

    def set_anchor(self, net, key):
        self.value[net] = random_bits(key)
        self.anchor[net] = key

    def evaluate(self, pending, cells, functions):
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for instance in pending:
            inputs = [net for pin, net in instance.pins.items()
                      if pin not in cells[instance.cell].outputs]
            count = sum(1 for net in inputs if net not in self.value)
            missing[instance.name] = count
            for net in set(inputs):
                if net not in self.value:
                    waiting[net].append(instance)
            if count == 0:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            cell = cells[instance.cell]
            values = {pin: self.value[net] for pin, net in instance.pins.items() if pin not in cell.outputs}
            for pin, net in instance.pins.items():
                if pin in cell.outputs and net is not None:
                    self.value[net] = functions[(instance.cell, pin)](values) & MASK
                    for load in waiting.pop(net, []):
                        missing[load.name] -= sum(1 for p, n in load.pins.items()
                                                  if n == net and p not in cells[load.cell].outputs)
                        if missing[load.name] == 0:
                            ready.append(load)
            done += 1
        if done != len(pending):
            stuck = [name for name, count in missing.items() if count > 0][:5]
            raise ValueError(f"{len(pending) - done} cells never evaluated (a loop or an undriven "
                             f"net), for example {stuck}")


def macro_directions(lef_paths):
    """Pin directions of the macros, from their LEF."""
    directions = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, flags=re.S):
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), flags=re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            directions[macro.group(1)] = lambda pin, pins=pins: pins.get(pin) \
                or pins.get(re.sub(r"\[\d+\]$", "", pin), "input")
    return directions


# -----------------------------------------------------------------------------
# Placement of the old netlist
# -----------------------------------------------------------------------------


def read_locations(def_path):
    locations = {}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        name = match.group(1)
        locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, flags=re.S):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations, pins


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------


class Patch:
    def __init__(self, old, new, cells, locations, port_locations, prefix, inverter):
        self.old = old
        self.new = new
        self.cells = cells
        self.locations = locations
        self.port_locations = port_locations
        self.prefix = prefix
        self.inverter = inverter
        self.by_value = defaultdict(list)
        for net, value in old.value.items():
            self.by_value[value].append(net)
        self.realized = {}
        self.no_reuse = set()
        self.instances = []      # name, cell, {pin: ("old", (nets, new net)) or ("new", net)}
        self.reconnect = []      # old instance, pin, ("old"|"new", net)
        self.new_registers = []
        self.counter = 0

    def fresh(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def old_location(self, net):
        driver = self.old.driver.get(net)
        if driver:
            return self.locations.get(driver[0])
        return self.port_locations.get(re.sub(r"\[\d+\]$", "", net)) or self.port_locations.get(net)

    def candidates(self, value):
        if not MIN_WEIGHT <= value.bit_count() <= PATTERNS - MIN_WEIGHT:
            return []
        return self.by_value.get(value, [])

    def realize(self, net):
        """A net of the patched design with the function of the new netlist's net."""
        if net in self.realized:
            return self.realized[net]
        value = self.new.value[net]
        anchor = self.new.anchor.get(net, "")
        result = None
        if anchor.startswith("register:") and anchor.split(":", 1)[1].split("/")[0] in self.new_names:
            register = anchor.split(":", 1)[1].split("/")[0]
            result = ("new", self.register_net(register, anchor.rsplit("/", 1)[1]))
        elif self.candidates(value) and net not in self.no_reuse:
            result = ("old", (self.candidates(value), net))
        elif self.candidates(MASK ^ value) and net not in self.no_reuse:
            name = self.fresh("inv")
            output = name + "_y"
            self.instances.append((name, self.inverter[0],
                                   {self.inverter[1]: ("old", (self.candidates(MASK ^ value), net)),
                                    self.inverter[2]: ("new", output)}))
            result = ("new", output)
        else:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] not in self.new.netlist.instances:
                raise ValueError(f"net {net} of the new netlist has no match and no cell to copy")
            instance = self.new.netlist.instances[driver[0]]
            cell = self.cells[instance.cell]
            if cell.sequential:
                raise ValueError(f"register {instance.name} drives {net} but is not in the old netlist "
                                 f"and is not new")
            name = self.fresh("cell")
            pins = {}
            self.realized[net] = ("new", name + "_y")
            for pin, input_net in instance.pins.items():
                if pin in cell.outputs:
                    pins[pin] = ("new", name + "_y") if input_net == net else None
                else:
                    pins[pin] = self.realize(input_net)
            pins = {pin: value for pin, value in pins.items() if value is not None}
            self.instances.append((name, instance.cell, pins))
            result = ("new", name + "_y")
        self.realized[net] = result
        return result

    def register_net(self, register, pin):
        """Output net of a new register, named after its RTL signal."""
        signal = register.split("$")[0]
        return signal if pin == "Q" else f"{signal}_{pin.lower()}"


def derive(patch_factory, no_reuse, added, changed, cells, new_netlist, old_netlist, new, old,
           registers_old, scan_twins, scan_enable, locations, loads, max_fanout):
    """One derivation of the patch, with placement targets and fanout checked."""
    patch = patch_factory()
    patch.new_names = set(added)
    patch.no_reuse = set(no_reuse)

    # New registers, with their scan twins
    registers = []
    for name in added:
        instance = new_netlist.instances[name]
        cell = scan_twins.get(instance.cell, instance.cell)
        pins = {}
        clock = None
        for pin, net in instance.pins.items():
            if pin == "CLK":
                clock = net
            elif pin in cells[instance.cell].outputs:
                if not new.loads.get(net):
                    raise ValueError(f"new register {name} has no load")
                pins[pin] = ("new", patch.register_net(name, pin))
            else:
                pins[pin] = patch.realize(net)
        if cell != instance.cell:
            port, pin = scan_enable
            pins[pin] = patch.realize(port)
        registers.append((name, cell, pins, clock))
    reconnect = [[name, pin, patch.realize(new_netlist.instances[name].pins[pin])] for name, pin in changed]

    all_new = [[name, cell, dict(pins)] for name, cell, pins in patch.instances] + \
              [[name, cell, pins] for name, cell, pins, _ in registers]
    position = place_targets(patch, all_new, reconnect, cells, locations,
                             skip={"CLK", "RESET_B", scan_enable[1]})

    # Clock: each group of up to max_fanout new registers of one clock gets
    # a leaf buffer like those of its neighbours, fed from the nearest parent
    # net of that clock's leaf buffers that has room
    loads_now = defaultdict(int, loads)
    scan_cells = set(scan_twins.values())
    registers_cell = {name: cell for name, cell, _, _ in registers}
    scan_neighbour = {}
    by_clock = defaultdict(list)
    for name, cell, pins, clock in registers:
        by_clock[clock].append(name)
    counter = 0
    for clock, names in sorted(by_clock.items()):
        siblings = sorted(other for other, pin in new.loads.get(clock, [])
                          if pin == "CLK" and other in registers_old)
        if not siblings:
            raise ValueError(f"no register of the old netlist shares the clock of {names[0]}")
        leaves = {}
        for sibling in siblings:
            leaf = old_netlist.instances[sibling].pins["CLK"]
            driver = old.driver.get(leaf)
            if driver is None:
                continue
            buffer = old_netlist.instances[driver[0]]
            if cells.get(buffer.cell) is None or cells[buffer.cell].sequential:
                continue
            inputs = [pin for pin in buffer.pins if pin not in cells[buffer.cell].outputs]
            if len(inputs) != 1:
                continue
            leaves[buffer.name] = (buffer.cell, inputs[0], driver[1], buffer.pins[inputs[0]])
        if not leaves:
            raise ValueError(f"the clock of {names[0]} has no leaf buffers to copy")
        for name in names:
            if registers_cell[name] in scan_cells:
                scan_neighbour[name] = min(siblings, key=lambda sibling: (
                    math.dist(locations.get(sibling, (0, 0)), position[name]), sibling))
        remaining = sorted(names, key=lambda name: position[name])
        while remaining:
            group = [remaining.pop(0)]
            while remaining and len(group) < max_fanout:
                centre = mean_point([position[name] for name in group])
                nearest = min(remaining, key=lambda name: math.dist(position[name], centre))
                if math.dist(position[nearest], centre) > 60.0:
                    break
                group.append(nearest)
                remaining.remove(nearest)
            centre = mean_point([position[name] for name in group])
            options = sorted((math.dist(locations[leaf], centre), leaf) for leaf in leaves if leaf in locations)
            parent = None
            for _, leaf in options:
                candidate = leaves[leaf][3]
                if loads_now[candidate] < max_fanout:
                    parent = (leaf, candidate)
                    break
            if parent is None:
                raise ValueError(f"no parent clock net with room for {group}")
            cell, input_pin, output_pin, _ = leaves[parent[0]]
            loads_now[parent[1]] += 1
            counter += 1
            name = f"{patch.prefix}_clock_{counter}"
            net = f"{name}_x"
            all_new.append([name, cell, {input_pin: ("old", parent[1]), output_pin: ("new", net)}])
            position[name] = centre
            for register in group:
                for entry in all_new:
                    if entry[0] == register:
                        entry[2]["CLK"] = ("new", net)

    # Each pin on an old net takes the nearest equivalent net with room
    full = set()

    def assign(point, value):
        candidates, source = value
        with_room = [net for net in candidates if loads_now[net] < max_fanout]
        if not with_room:
            full.add(source)
            return None
        chosen = min(with_room, key=lambda net: (math.dist(patch.old_location(net) or point, point), net))
        loads_now[chosen] += 1
        return chosen

    for entry in all_new:
        name, cell, pins = entry
        for pin in sorted(pins):
            kind, value = pins[pin]
            if kind == "old" and isinstance(value, tuple):
                chosen = assign(position[name], value)
                pins[pin] = ("old", chosen)
    for entry in reconnect:
        kind, value = entry[2]
        if kind == "old":
            entry[2] = ("old", assign(locations[entry[0]], value))
    full.discard(None)
    upsize(all_new, reconnect, cells, position, locations, {name for name, _, _, _ in registers})
    return {"patch": patch, "full": full, "reconnect": reconnect, "registers": registers,
            "scan": scan_neighbour,
            "cells": [(name, cell, pins, position[name]) for name, cell, pins in all_new]}


def mean_point(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# Pulls on a new cell: its neighbours in the patch hold a chain together,
# and a changed register draws the cell that now drives it
WEIGHT_OLD = 1.0
WEIGHT_NEW = 2.0
WEIGHT_ENDPOINT = 3.0


def place_targets(patch, all_new, reconnect, cells, locations, skip):
    """Each new cell at the weighted mean of the cells it connects to."""
    drivers_new = {}
    for name, cell, pins in all_new:
        for pin, (kind, value) in pins.items():
            if kind == "new" and pin in cells[cell].outputs:
                drivers_new[value] = name
    neighbours = defaultdict(list)
    for name, cell, pins in all_new:
        for pin, (kind, value) in pins.items():
            if kind == "new" and value in drivers_new and drivers_new[value] != name:
                neighbours[name].append((WEIGHT_NEW, drivers_new[value]))
                neighbours[drivers_new[value]].append((WEIGHT_NEW, name))
            elif kind == "old" and pin not in skip:
                point = patch.old_location(value[0][0])
                if point:
                    neighbours[name].append((WEIGHT_OLD, point))
    for old_name, pin, (kind, value) in reconnect:
        if kind == "new":
            neighbours[drivers_new[value]].append((WEIGHT_ENDPOINT, locations[old_name]))

    def weighted_mean(items):
        total = sum(weight for weight, _ in items)
        return (sum(weight * x for weight, (x, _) in items) / total,
                sum(weight * y for weight, (_, y) in items) / total)

    position = {}
    for name, _, _ in all_new:
        fixed = [(weight, item) for weight, item in neighbours[name] if isinstance(item, tuple)]
        if fixed:
            position[name] = weighted_mean(fixed)
    for _ in range(50):
        for name, _, _ in all_new:
            items = [(weight, item if isinstance(item, tuple) else position.get(item))
                     for weight, item in neighbours[name]]
            items = [(weight, point) for weight, point in items if point]
            if items:
                position[name] = weighted_mean(items)
    for name, _, _ in all_new:
        if name not in position:
            raise ValueError(f"no placement target for {name}")
    return position


def upsize(all_new, reconnect, cells, position, locations, registers):
    """Stronger cells for new nets that will be long."""
    points = defaultdict(list)
    drivers = {}
    for name, cell, pins in all_new:
        for pin, (kind, value) in pins.items():
            if kind != "new":
                continue
            points[value].append(position[name])
            if pin in cells[cell].outputs:
                drivers[value] = name
    for old_name, pin, (kind, value) in reconnect:
        if kind == "new":
            points[value].append(locations[old_name])
    sized = {}
    for net, net_points in points.items():
        driver = drivers.get(net)
        if driver is None or driver in registers:
            continue
        xs = [x for x, _ in net_points]
        ys = [y for _, y in net_points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        strength = 4 if length > UPSIZE_UM[1] else 2 if length > UPSIZE_UM[0] else 1
        sized[driver] = strength
    for entry in all_new:
        strength = sized.get(entry[0], 1)
        match = re.fullmatch(r"(.*_)1", entry[1])
        while match and strength > 1:
            if f"{match.group(1)}{strength}" in cells:
                entry[1] = f"{match.group(1)}{strength}"
                break
            strength //= 2


# Wire length (um) of a new net above which its driver takes the _2, or the
# _4, variant of its cell
UPSIZE_UM = (100.0, 250.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--scan-cell", nargs=2, action="append", default=[], metavar=("PLAIN", "SCAN"),
                        help="scan twin of a register cell")
    parser.add_argument("--scan-ports", nargs="*", default=[],
                        help="outputs that scan stitching rewired, left out of the comparison")
    parser.add_argument("--scan-enable", nargs=2, default=["scan_en", "SCE"], metavar=("PORT", "PIN"),
                        help="scan enable port and the scan registers' pin for it")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--inverter", nargs=3, default=["sg13g2_inv_1", "A", "Y"])
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    macros = macro_directions(arguments.macro_lef)
    old_netlist = Netlist(arguments.old)
    new_netlist = Netlist(arguments.new)
    old = Model(old_netlist, cells, macros)
    new = Model(new_netlist, cells, macros)
    locations, port_locations = read_locations(arguments.def_path)

    registers_old = {name for name, instance in old_netlist.instances.items()
                     if instance.cell in cells and cells[instance.cell].sequential
                     and "Q" in cells[instance.cell].outputs}
    registers_new = {name for name, instance in new_netlist.instances.items()
                     if instance.cell in cells and cells[instance.cell].sequential
                     and "Q" in cells[instance.cell].outputs}
    lost = sorted(registers_old - registers_new)
    added = sorted(registers_new - registers_old)

    # Points to compare: register inputs, macro inputs and output ports. An
    # input that a new register reaches has changed, however rarely it
    # differs on the patterns.
    reaches_new = {}

    def reaches(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reaches_new:
                continue
            anchor = new.anchor.get(current)
            if anchor is not None:
                reaches_new[current] = anchor.split(":", 1)[1].split("/")[0] in added_names
                continue
            instance = new_netlist.instances[new.driver[current][0]]
            inputs = [input_net for pin, input_net in instance.pins.items()
                      if pin not in cells[instance.cell].outputs]
            pending = [input_net for input_net in inputs if input_net not in reaches_new]
            if pending:
                stack.append(current)
                stack.extend(pending)
            else:
                reaches_new[current] = any(reaches_new[input_net] for input_net in inputs)
        return reaches_new[net]

    added_names = set(added)
    changed = []
    for name in sorted(registers_new & registers_old):
        new_instance = new_netlist.instances[name]
        old_instance = old_netlist.instances[name]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin in new_instance.pins:
                new_net = new_instance.pins[pin]
                if new.value[new_net] != old.value[old_instance.pins[pin]] or reaches(new_net):
                    changed.append((name, pin))
    for name, instance in new_netlist.instances.items():
        if instance.cell in macros:
            old_instance = old_netlist.instances.get(name)
            if old_instance is None:
                raise ValueError(f"macro {name} is not in the old netlist")
            for pin, net in instance.pins.items():
                if macros[instance.cell](pin) != "output" and net is not None:
                    if new.value[net] != old.value[old_instance.pins[pin]]:
                        changed.append((name, pin))
    scan_port = re.compile("|".join(re.escape(port).replace(r"\*", ".*") for port in arguments.scan_ports)
                           or "$^")
    changed_ports = [port for port in new_netlist.outputs
                     if not scan_port.fullmatch(port) and new.value.get(port) != old.value.get(port)]
    if changed_ports:
        raise ValueError(f"output ports change, which the patch does not handle: {changed_ports[:5]}")

    # The patch is derived again, with more cells copied, until every pin
    # that takes an old net finds one with room under the fanout limit
    scan_twins = dict(arguments.scan_cell)
    scan_enable = arguments.scan_enable
    loads = defaultdict(int)
    for net, net_loads in old.loads.items():
        loads[net] = len(net_loads)
    for port in old_netlist.outputs:
        loads[port] += 1
    no_reuse = set()
    for attempt in range(20):
        result = derive(patch_factory=lambda: Patch(old, new, cells, locations, port_locations,
                                                    arguments.prefix, arguments.inverter),
                        no_reuse=no_reuse, added=added, changed=changed, cells=cells,
                        new_netlist=new_netlist, old_netlist=old_netlist, new=new, old=old,
                        registers_old=registers_old, scan_twins=scan_twins, scan_enable=scan_enable,
                        locations=locations, loads=loads, max_fanout=arguments.max_fanout)
        if not result["full"]:
            break
        no_reuse |= result["full"]
    else:
        raise ValueError("no patch keeps every old net under the fanout limit")
    patch = result["patch"]
    all_new = result["cells"]
    reconnect = result["reconnect"]
    registers = result["registers"]

    with open(arguments.out, "w") as out:
        out.write("# Written by scripts/eco_patch.py; do not edit\n\n")
        out.write(f"# {len(all_new) - len(registers)} logic and clock cells, {len(registers)} registers, "
                  f"{len(reconnect)} changed inputs\n\n")
        out.write("set eco_cells {\n")
        for name, cell, pins, (x, y) in all_new:
            connections = " ".join(f"{pin} {kind} {{{value}}}" for pin, (kind, value) in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {cell} {x:.2f} {y:.2f} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_scan {\n")
        for name, neighbour in sorted(result["scan"].items()):
            out.write(f"  {{{{{name}}} {{{neighbour}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_reconnect {\n")
        for old_name, pin, (kind, value) in reconnect:
            out.write(f"  {{{{{old_name}}} {pin} {kind} {{{value}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"old netlist: {len(old_netlist.instances)} instances, {len(registers_old)} registers\n")
        report.write(f"new netlist: {len(new_netlist.instances)} instances, {len(registers_new)} registers\n")
        report.write(f"patterns: {PATTERNS}\n")
        report.write(f"registers added: {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write(f"registers lost: {len(lost)}\n")
        for name in lost:
            report.write(f"  {name}\n")
        report.write(f"changed inputs: {len(reconnect)}\n")
        for name, pin, _ in reconnect:
            report.write(f"  {name}/{pin}\n")
        counts = defaultdict(int)
        for name, cell, _, _ in all_new:
            if name not in {register[0] for register in registers}:
                counts[cell] += 1
        report.write(f"copy attempts: {attempt + 1}, nets copied for fanout: {len(no_reuse)}\n")
        report.write(f"logic and clock cells added: {sum(counts.values())}\n")
        for cell, count in sorted(counts.items()):
            report.write(f"  {cell:24s} {count}\n")
    print(open(arguments.report).read(), end="")
    if lost:
        print("eco_patch: registers of the old netlist are missing from the new one", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
