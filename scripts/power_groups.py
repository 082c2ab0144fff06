#!/usr/bin/env python3
# =============================================================================
# power_groups.py : generates the power tables from sign-off data
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BUILD = Path(__file__).resolve().parent.parent / "build"
SIGNOFF = BUILD / "signoff" / "xte_150"
PDK_LIB = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib")

GATE_COST_W = 2.5e-6
CANDIDATE_CHANGE_LIMIT = 0.30
CANDIDATE_MIN_FLOPS = 16
DETAIL_UNITS = ("u_interp", "u_out", "u_search")
CANDIDATE_UNITS = DETAIL_UNITS + ("u_rotator",)

# Flop that registers enable & ~write of each macro, so its duty counts reads
READ_TAGS = {
    "u_bank0.u_sram.u_macro": "u_bank0.read_issued",
    "u_bank1.u_sram.u_macro": "u_bank1.read_issued",
    "u_bank2.u_sram.u_macro": "u_bank2.read_issued",
    "u_bank3.u_sram.u_macro": "u_bank3.read_issued",
    "u_coeff0.u_macro": "u_out.read_issued[0]",
    "u_coeff1.u_macro": "u_out.read_issued[1]",
    "u_result.u_sram.u_macro": "u_result.read_pending",
}


class DataError(Exception):
    pass


def fail(message):
    raise DataError(message)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        fail(f"{path}: unreadable Liberty text at the end")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                fail(f"{path}: attribute {name} has no value")
            stack[-1].attributes[name] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            close = index + 2
            arguments = []
            while close < len(tokens) and tokens[close] != ")":
                if tokens[close] != ",":
                    arguments.append(unquote(tokens[close]))
                close += 1
            if close >= len(tokens):
                fail(f"{path}: group {name} is not closed")
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = close + 1
        else:
            fail(f"{path}: unexpected Liberty token {name!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, name, kind, directions, clock_pins, output_pins, function, clock_energy):
        self.name = name
        self.kind = kind
        self.directions = directions
        self.clock_pins = clock_pins
        self.output_pins = output_pins
        self.function = function
        self.clock_energy = clock_energy


def cell_pins(group):
    pins = {}
    for pin in group.children("pin"):
        for name in pin.arguments:
            pins[name] = pin
    for bus in group.children("bus"):
        for name in bus.arguments:
            pins[name] = bus
    return pins


def clock_energies(pin):
    energies = {}
    for power in pin.children("internal_power"):
        when = " ".join(power.attributes.get("when", "").split())
        values = []
        for edge in ("rise_power", "fall_power"):
            tables = power.children(edge)
            if len(tables) != 1:
                fail(f"clock internal power of {when!r} lacks {edge}")
            numbers = tables[0].attributes.get("values")
            if not numbers or len(numbers) != 1:
                fail(f"clock internal power of {when!r} is not scalar")
            values.append(float(numbers[0]))
        energies[when] = tuple(values)
    return energies


def read_cells(paths, macro_paths):
    cells = {}
    for path, is_macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        library = read_liberty(path)
        for group in library.children("cell"):
            name = group.arguments[0]
            if name in cells:
                fail(f"{path}: cell {name} is defined twice")
            pins = cell_pins(group)
            directions = {}
            clock_pins = set()
            outputs = []
            function = None
            for pin_name, pin in pins.items():
                direction = pin.attributes.get("direction")
                if direction is None:
                    fail(f"{path}: pin {name}/{pin_name} has no direction")
                directions[pin_name] = direction
                if pin.attributes.get("clock") == "true":
                    clock_pins.add(pin_name)
                if direction == "output":
                    outputs.append(pin_name)
                    function = pin.attributes.get("function", function)
            if is_macro:
                kind = "macro"
            elif group.children("ff"):
                kind = "flop"
            elif "clock_gating_integrated_cell" in group.attributes:
                kind = "gate"
            elif group.children("latch") or group.children("statetable"):
                kind = "latch"
            elif not outputs:
                kind = "physical"
            else:
                kind = "logic"
            energy = {pin: clock_energies(pins[pin]) for pin in clock_pins} if is_macro else {}
            cells[name] = Cell(name, kind, directions, clock_pins, outputs, function, energy)
    return cells


# -----------------------------------------------------------------------------
# Sign-off power and activity
# -----------------------------------------------------------------------------

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power value")
            if name in instances:
                fail(f"{path}:{number}: instance {name} appears twice")
            instances[name] = {"cell": cell, "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not instances:
        fail(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    # The file ends in the loop that applies the table, which is not data
    end = len(lines)
    for number, line in enumerate(lines):
        if line.startswith("foreach "):
            end = number
            break
    depth = 0
    for number, line in enumerate(lines[end:], start=end + 1):
        if ACTIVITY_LINE.fullmatch(line):
            fail(f"{path}:{number}: activity line after the closing loop")
        depth += line.count("{") - line.count("}")
    if depth != 0:
        fail(f"{path}: closing loop has unbalanced braces")

    for number, line in enumerate(lines[:end], start=1):
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unreadable activity line")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unreadable rate or duty")
        if key in activity:
            fail(f"{path}:{number}: {key} appears twice")
        activity[key] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")


def net_names(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{where}: unreadable concatenation")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    names = []
    for item in items:
        if not NET.fullmatch(item):
            fail(f"{where}: unreadable net {item!r}")
        names.append(item[1:] if item.startswith("\\") else item)
    return names


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: does not end with endmodule")
    header = statements[0].strip()
    if not header.startswith("module "):
        fail(f"{path}: does not start with a module")
    instances = {}
    ports = set()
    for statement in statements[1:-1]:
        statement = statement.strip()
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            if declaration.group(1) != "wire":
                ports.add(declaration.group(3).lstrip("\\"))
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: unreadable statement {statement[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        connections = {}
        for connection in CONNECTION.finditer(body):
            pin = connection.group(1)
            if pin in connections:
                fail(f"{path}: pin {name}/{pin} connected twice")
            connections[pin] = net_names(connection.group(2), f"{path}: {name}/{pin}")
        if CONNECTION.sub("", body).strip(" \t\r\n,"):
            fail(f"{path}: unreadable connections of {name}")
        instances[name] = (cell, connections)
    return instances, ports


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

class Tree:
    def __init__(self):
        self.buffers = {}
        self.gates = {}
        self.sinks = {}
        self.antennas = []
        self.children = defaultdict(list)


def single_pin(connections, pin, name):
    nets = connections.get(pin)
    if not nets or len(nets) != 1:
        fail(f"netlist: {name}/{pin} is not one net")
    return nets[0]


def trace_clocks(netlist, cells, roots):
    loads = defaultdict(list)
    for name, (cell_name, connections) in netlist.items():
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"netlist: cell {cell_name} of {name} is in no Liberty file")
        for pin, nets in connections.items():
            if pin not in cell.directions:
                fail(f"netlist: {name} has pin {pin} unknown to {cell_name}")
            if cell.directions[pin] == "input":
                for net in nets:
                    loads[net].append((name, pin))

    tree = Tree()
    visited = set()
    stack = [(root, root, None, False) for root in roots]
    while stack:
        net, root, driver, gated = stack.pop()
        if net in visited:
            fail(f"clock net {net} is reached twice")
        visited.add(net)
        for name, pin in loads.get(net, []):
            cell_name, connections = netlist[name]
            cell = cells[cell_name]
            record = {"root": root, "driver": driver, "gated": gated, "cell": cell_name, "pin": pin}
            if cell.kind in ("flop", "macro") and pin in cell.clock_pins:
                if name in tree.sinks:
                    fail(f"{name} has two clock pins on the clock tree")
                tree.sinks[name] = dict(record, kind=cell.kind)
            elif cell.kind == "gate" and pin in cell.clock_pins:
                tree.gates[name] = record
                stack.append((single_pin(connections, cell.output_pins[0], name), root, name, True))
            elif (cell.kind == "logic" and len(cell.output_pins) == 1
                  and sum(1 for direction in cell.directions.values() if direction == "input") == 1
                  and cell.function.replace(" ", "") in ("A", "!A", "(A)", "(!A)", "!(A)")):
                tree.buffers[name] = dict(record, inverting=cell.function.replace(" ", "").startswith(("!", "(!")))
                stack.append((single_pin(connections, cell.output_pins[0], name), root, name, gated))
            elif cell.kind == "physical":
                tree.antennas.append(name)
                continue
            else:
                fail(f"clock net {net} reaches {name}/{pin} ({cell_name}), which is no buffer, gate or clock pin")
            tree.children[driver].append(name)
    return tree


def classify_buffers(tree, unit_of):
    levels = {}
    units = {}

    def downstream_units(name):
        if name in units:
            return units[name]
        found = set()
        if name in tree.sinks or name in tree.gates:
            found.add(unit_of(name))
        for child in tree.children.get(name, []):
            found |= downstream_units(child)
        units[name] = frozenset(found)
        return units[name]

    for name, record in tree.buffers.items():
        sequential = [child for child in tree.children.get(name, []) if child in tree.sinks]
        if sequential:
            level = "leaf, gated" if record["gated"] else "leaf, ungated"
        else:
            level = "mid-level" if record["gated"] else "root and trunk"
        levels[name] = level
        downstream_units(name)
    owners = {}
    for name in tree.buffers:
        found = units[name]
        owners[name] = next(iter(found)) if len(found) == 1 else "shared tree"
    return levels, owners


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def unit_name(instance):
    head = instance.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance else None


def register_name(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def register_bit(instance):
    match = re.search(r"\[(\d+)\]$", instance.split("$", 1)[0])
    return int(match.group(1)) if match else 0


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"activity: no entry for {key}")
    return activity[key]


class Study:
    def __init__(self, arguments):
        self.measured = arguments.measured
        self.title = arguments.title
        self.cycles = arguments.cycles
        self.period = arguments.period * 1e-9
        self.window = self.cycles * self.period
        self.cells = read_cells(arguments.liberty, arguments.macro_liberty)
        self.power = read_power(arguments.power)
        self.activity = read_activity(arguments.activity)
        self.netlist, self.ports = read_netlist(arguments.netlist)
        self.roots = arguments.clock
        for root in self.roots:
            if root not in self.ports or root not in self.activity:
                fail(f"clock {root} is no port with activity")
        self.core_rate = self.activity[self.roots[0]][0]
        self.tree = trace_clocks(self.netlist, self.cells, self.roots)
        self.levels, self.owners = classify_buffers(self.tree, self.unit_of_sink)
        self.classify()

    def unit_of_sink(self, name):
        return unit_name(name) or "top"

    def kind(self, name):
        cell = self.cells.get(self.power[name]["cell"])
        if cell is None:
            fail(f"power: cell {self.power[name]['cell']} of {name} is in no Liberty file")
        return cell

    def domain_cycles(self, root):
        return self.cycles * self.activity[root][0] / self.core_rate

    def count(self, rate):
        return 2.0 * self.cycles * rate / self.core_rate

    def classify(self):
        self.group = {}
        for name, record in self.power.items():
            cell = self.kind(name)
            if name in self.tree.buffers:
                group = "tree"
            elif cell.kind in ("flop", "macro", "gate", "logic", "physical"):
                group = cell.kind
            else:
                fail(f"power: {name} ({cell.name}) cannot be classified")
            if group in ("flop", "macro", "gate") and name not in self.tree.sinks and name not in self.tree.gates:
                fail(f"power: {group} {name} is not reached from a clock port")
            self.group[name] = group
        for name in list(self.tree.buffers) + list(self.tree.gates) + list(self.tree.sinks):
            if name not in self.power:
                fail(f"power: clock tree cell {name} has no power figure")
        self.only_netlist = sorted(set(self.netlist) - set(self.power))
        self.only_power = sorted(set(self.power) - set(self.netlist))
        for name in self.only_power:
            if self.group[name] != "physical":
                fail(f"power: {name} is not in the netlist, so its clock role is unknown")

        # Leaf net share of every clock sink
        self.edges = {}
        for name, record in list(self.tree.sinks.items()) + list(self.tree.gates.items()):
            self.edges[name] = pin_activity(self.activity, name, record["pin"])[0] / 2.0
        self.leaf_share = defaultdict(float)
        self.leaf_energy = {}
        for name, level in self.levels.items():
            if not level.startswith("leaf"):
                continue
            children = self.tree.children[name]
            edges = sum(self.edges[child] for child in children if child in self.edges)
            if edges <= 0.0:
                fail(f"leaf buffer {name} drives no clock edges")
            power = self.power[name]["total"]
            self.leaf_energy[name] = power / edges
            for child in children:
                if child in self.edges:
                    self.leaf_share[child] += power * self.edges[child] / edges

    # Power by group
    def group_table(self):
        rows = defaultdict(lambda: [0, 0.0])
        for name, group in self.group.items():
            key = {"tree": "clock tree, " + self.levels.get(name, ""), "flop": "flops",
                   "macro": "SRAM macros", "gate": "clock gates", "logic": "logic and repair buffers",
                   "physical": "fill, tap and antenna"}[group]
            rows[key][0] += 1
            rows[key][1] += self.power[name]["total"]
        return rows

    def total(self):
        return sum(record["total"] for record in self.power.values())

    # Power by unit
    def unit_table(self):
        columns = ("flop", "macro", "tree", "gate", "logic", "physical")
        rows = defaultdict(lambda: {"cells": 0, **{column: 0.0 for column in columns}})
        for name, group in self.group.items():
            if group == "tree":
                unit = self.owners[name]
            else:
                unit = unit_name(name) or ("flow-named cells" if group != "physical" else "fill, tap and antenna")
            rows[unit]["cells"] += 1
            rows[unit][group] += self.power[name]["total"]
        return rows

    def flops_of(self, predicate):
        return [name for name, group in self.group.items() if group == "flop" and predicate(name)]

    def clock_figures(self, flops):
        rates = [2.0 * self.edges[name] for name in flops]
        roots = {self.tree.sinks[name]["root"] for name in flops}
        if len(roots) != 1:
            fail(f"flops {flops[0]}... are on more than one clock")
        root = roots.pop()
        root_rate = self.activity[root][0]
        fractions = [rate / root_rate for rate in rates]
        mean = sum(fractions) / len(fractions)
        return {"clock": root, "flops": len(flops), "mean": mean, "low": min(fractions), "high": max(fractions),
                "cycles": mean * self.domain_cycles(root), "domain_cycles": self.domain_cycles(root)}

    def register_figures(self, flops):
        power = sum(self.power[name]["total"] for name in flops)
        switching = sum(self.power[name]["switching"] for name in flops)
        edges = sum(self.edges[name] for name in flops)
        changes = [pin_activity(self.activity, name, "Q")[0] / self.edges[name] if self.edges[name] > 0 else 0.0
                   for name in flops]
        leaf = sum(self.leaf_share[name] for name in flops)
        clock = self.clock_figures(flops)
        return {"flops": len(flops), "clocked_fraction": clock["mean"], "clocked_cycles": clock["cycles"],
                "q_changes_mean": sum(changes) / len(changes), "q_changes_max": max(changes),
                "flop_mw": power * 1e3, "q_switching_mw": switching * 1e3, "leaf_mw": leaf * 1e3,
                "flop_fj": power / edges * 1e15 if edges else 0.0,
                "leaf_fj": leaf / edges * 1e15 if edges else 0.0}

    # Activity helpers for enables
    def duty(self, register):
        return pin_activity(self.activity, self.flop_named(register), "Q")[1]

    def toggles(self, register):
        return self.count(pin_activity(self.activity, self.flop_named(register), "Q")[0])

    def flop_named(self, register):
        found = [name for name, group in self.group.items()
                 if group == "flop" and name.split("$", 1)[0] == register]
        if len(found) != 1:
            fail(f"register {register} matches {len(found)} flops")
        return found[0]


# -----------------------------------------------------------------------------
# Proposed gate groups
# -----------------------------------------------------------------------------

def gate_groups(study):
    cycles = study.cycles
    duty = study.duty
    toggles = study.toggles

    def registers(unit, names):
        wanted = {f"{unit}.{name}" for name in names}
        return lambda flop: register_name(flop) in wanted

    def slice_of(register, width, index):
        return lambda flop: register_name(flop) == register and register_bit(flop) // width == index

    reads = duty("u_search.stage_valid[1]") * cycles
    passes = toggles("u_search.compare_active") / 2.0
    coefficients = toggles("u_out.pair_half")
    captures = duty("u_out.capture_valid") * cycles
    pushes = toggles("u_out.skid_write_index")

    groups = [
        ("I1", "u_interp", "result capture",
         registers("u_interp", ["delay", "path_phase_step"]), 1,
         duty("u_interp.result_wait[1]") * cycles,
         "duty of result_wait[1]"),
        ("I2", "u_interp", "derotation",
         registers("u_interp", ["index", "data_re", "data_im", "cosine", "sine", "value_zero", "value_one",
                                "derotating", "derotate_count", "operand_value", "operand_twiddle", "product",
                                "real_sum", "imag_sum", "held_re", "held_im", "slot_base_re", "slot_base_im",
                                "slot_step_re", "slot_step_im", "slot_first"]), 1,
         (duty("u_interp.stage_valid[1]") + duty("u_interp.stage_valid[2]") + duty("u_interp.derotating"))
         * cycles + toggles("u_interp.paths_started[0]"),
         "sum of the duties of stage_valid[1], stage_valid[2] and derotating, plus one cycle a path "
         "(toggles of paths_started[0]) for last_pair"),
        ("I3", "u_interp", "gap step",
         registers("u_interp", ["step_re", "step_im", "phase_step"]), 1,
         toggles("u_interp.gap_active") / 2.0,
         "gaps, taken as half the toggles of gap_active"),
        ("O1", "u_out", "pair first half",
         registers("u_out", ["pair_first"]), 1, coefficients / 2.0,
         "half the coefficients, counted as the toggles of pair_half"),
        ("O2", "u_out", "pair word",
         registers("u_out", ["pair_word"]), 1, coefficients / 2.0,
         "half the coefficients, counted as the toggles of pair_half"),
    ]
    for index in range(3):
        groups.append((f"O{3 + index}", "u_out", f"prefetch[{index}]",
                       slice_of("u_out.prefetch", 64, index), 1, captures / 3.0,
                       "a third of the captures (duty of capture_valid), the write index being round robin"))
    for index in range(2):
        groups.append((f"O{6 + index}", "u_out", f"skid[{index}]",
                       slice_of("u_out.skid", 50, index), 1, pushes / 2.0,
                       "half the split pushes, counted as the toggles of skid_write_index"))
    groups += [
        ("S1", "u_search", "lane scores",
         lambda flop: re.fullmatch(r"u_search\.g_lane\[\d+\]\.u_lane\.score", register_name(flop)) is not None,
         1, passes,
         "passes, counted as the rises of compare_active"),
        ("S2", "u_search", "best candidate",
         registers("u_search", ["best_score", "best_delay"]), 1,
         duty("u_search.compare_active") * cycles,
         "duty of compare_active, an upper bound of compare_take"),
        ("S3", "u_search", "result write",
         registers("u_search", ["result_write_data", "result_write_address"]), 1,
         duty("u_search.write_prepare") * cycles,
         "duty of write_prepare"),
        ("S4", "u_search", "pass details",
         registers("u_search", ["compare_base", "compare_path", "compare_first_pass", "compare_last_pass"]), 1,
         reads / 32.0,
         "one pass end a 32 reads, the reads being the duty of stage_valid[1]"),
    ]

    results = []
    chosen = set()
    for label, unit, title, predicate, gates, enable_cycles, method in groups:
        flops = study.flops_of(predicate)
        if not flops:
            fail(f"gate group {label} matches no flops")
        overlap = chosen.intersection(flops)
        if overlap:
            fail(f"gate group {label} repeats {sorted(overlap)[0]}")
        chosen.update(flops)
        figures = study.register_figures(flops)
        unit_cycles = figures["clocked_cycles"]
        enabled = min(enable_cycles, unit_cycles)
        saving = (figures["flop_mw"] + figures["leaf_mw"]) * (1.0 - enabled / unit_cycles) - gates * GATE_COST_W * 1e3
        results.append({"label": label, "unit": unit, "title": title, "gates": gates,
                        "registers": sorted({register_name(flop) for flop in flops}),
                        "enable_cycles": enable_cycles, "unit_cycles": unit_cycles, "method": method,
                        "saving_mw": saving, **figures})
    cross = {"passes_from_compare_active": passes, "passes_from_reads": reads / 32.0,
             "coefficients_from_pair_half": coefficients,
             "coefficients_from_rotator_valid": duty("u_rotator.valid[5]") * cycles,
             "captures": captures, "split_pushes": pushes}
    return results, chosen, cross


def further_candidates(study, chosen):
    registers = defaultdict(list)
    for name, group in study.group.items():
        if group == "flop" and unit_name(name) in CANDIDATE_UNITS and name not in chosen:
            registers[register_name(name)].append(name)
    found = []
    for register, flops in sorted(registers.items()):
        if len(flops) < CANDIDATE_MIN_FLOPS:
            continue
        figures = study.register_figures(flops)
        if figures["q_changes_max"] >= CANDIDATE_CHANGE_LIMIT:
            continue
        bound = ((figures["flop_mw"] + figures["leaf_mw"]) * (1.0 - figures["q_changes_max"])
                 - GATE_COST_W * 1e3)
        found.append({"register": register, "saving_bound_mw": bound, **figures})
    return found


# -----------------------------------------------------------------------------
# SRAM read enable
# -----------------------------------------------------------------------------

def energy(cell, pin, men, wen, ren):
    terms = {"A_MEN": men, "A_WEN": wen, "A_REN": ren}
    for when, values in cell.clock_energy[pin].items():
        literals = [literal.strip() for literal in when.split("&")]
        state = {}
        for literal in literals:
            state[literal.lstrip("!").strip()] = not literal.startswith("!")
        if set(state) == set(terms) and all(state[pin] == terms[pin] for pin in terms):
            return values[0] + values[1]
    fail(f"{cell.name}: no clock internal power for A_MEN={men} A_WEN={wen} A_REN={ren}")


def sram_figures(study):
    rows = []
    for name, group in sorted(study.group.items()):
        if group != "macro":
            continue
        cell = study.cells[study.power[name]["cell"]]
        if name not in READ_TAGS:
            fail(f"macro {name} has no read tag register")
        clock = study.tree.sinks[name]["pin"]
        clock_rate, _ = pin_activity(study.activity, name, clock)
        men_rate, men_duty = pin_activity(study.activity, name, "A_MEN")
        ren_duty = pin_activity(study.activity, name, "A_REN")[1]
        wen_duty = pin_activity(study.activity, name, "A_WEN")[1]
        edges = study.cycles * clock_rate / study.core_rate
        enabled = men_duty * study.cycles
        reads = study.duty(READ_TAGS[name]) * study.cycles
        read_high = ren_duty * study.cycles
        idle_read_high = max(read_high - reads, 0.0)
        high = energy(cell, clock, False, False, True)
        low = energy(cell, clock, False, False, False)
        saving = idle_read_high * (high - low) * 1e-12 / study.window * 1e3

        # Idle edges with A_WEN high, which A_WEN = enable & write would also remove
        idle_write_high = max(wen_duty * study.cycles - (enabled - reads), 0.0)
        write_high = energy(cell, clock, False, True, False)
        write_low = energy(cell, clock, False, False, False)
        write_saving = idle_write_high * (write_high - write_low) * 1e-12 / study.window * 1e3
        rows.append({"macro": name, "cell": cell.name, "mw": study.power[name]["total"] * 1e3,
                     "clock_edges": edges, "enabled_cycles": enabled, "enable_pulses": study.count(men_rate) / 2.0,
                     "men_duty": men_duty, "ren_duty": ren_duty, "wen_duty": wen_duty,
                     "idle_edges": edges - enabled, "reads": reads, "writes_from_enable": enabled - reads,
                     "writes_from_wen": wen_duty * study.cycles, "idle_read_high_edges": idle_read_high,
                     "energy_idle_read_high_pj": high, "energy_idle_read_low_pj": low,
                     "energy_idle_write_read_high_pj": energy(cell, clock, False, True, True),
                     "energy_idle_write_read_low_pj": energy(cell, clock, False, True, False),
                     "idle_write_high_edges": idle_write_high, "write_enable_saving_mw": write_saving,
                     "saving_mw": saving})
    return rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def rst_table(headers, rows, left=1):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[column].ljust(widths[column]) if column < left else row[column].rjust(widths[column])
                 for column in range(len(headers))]
        return "  ".join(cells).rstrip()

    lines = [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]
    return "\n".join(lines)


def heading(number, title):
    text = f"{number}. {title}"
    return f"{text}\n{'-' * len(text)}\n"


def milli(value):
    return f"{value:.3f}"


def report(study):
    out = []
    total = study.total()
    figures = {"total_mw": total * 1e3, "cycles": study.cycles, "period_ns": study.period * 1e9,
               "core_clk_rate": study.core_rate}

    title = f"{study.title} power by group"
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(f"The sign-off power of the workload window is {total * 1e3:.2f} mW over "
               f"{len(study.power)} leaf instances, at {study.cycles} core cycles of "
               f"{study.period * 1e9:.4f} ns.\n")

    # Groups
    out.append(heading(1, "Power by group"))
    out.append("Every leaf instance falls in exactly one group below. Clock-tree levels are found by "
               "tracing the clock nets from the clock ports through buffers and clock gates.\n")
    order = ["flops", "SRAM macros", "clock tree, root and trunk", "clock tree, mid-level",
             "clock tree, leaf, ungated", "clock tree, leaf, gated", "clock gates",
             "logic and repair buffers", "fill, tap and antenna"]
    groups = study.group_table()
    unknown = set(groups) - set(order)
    if unknown:
        fail(f"unexpected groups {sorted(unknown)}")
    rows = []
    for key in order:
        cells, power = groups.get(key, [0, 0.0])
        rows.append([key, cells, milli(power * 1e3), f"{100 * power / total:.1f}"])
    tree_power = sum(groups.get(key, [0, 0.0])[1] for key in order if key.startswith("clock tree"))
    tree_cells = sum(groups.get(key, [0, 0.0])[0] for key in order if key.startswith("clock tree"))
    rows.append(["clock tree, all levels", tree_cells, milli(tree_power * 1e3), f"{100 * tree_power / total:.1f}"])
    rows.append(["total", len(study.power), milli(total * 1e3), "100.0"])
    out.append(rst_table(["Group", "Cells", "mW", "Share %"], rows) + "\n")
    figures["groups"] = {key: {"cells": value[0], "mw": value[1] * 1e3} for key, value in groups.items()}
    missing = defaultdict(int)
    for name in study.only_power:
        missing[study.power[name]["cell"]] += 1
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(missing.items())) or "none"
    out.append(f"The trace reached {len(study.tree.buffers)} buffers, {len(study.tree.gates)} clock gates, "
               f"{len(study.tree.sinks)} clock pins of flops and macros and {len(study.tree.antennas)} antenna "
               f"diodes. The power report holds {len(study.only_power)} physical cells that are not in the "
               f"netlist ({listed}) and the netlist holds {len(study.only_netlist)} instances that are not "
               f"in the report.\n")
    figures["netlist_only"] = study.only_netlist
    figures["power_only"] = dict(missing)

    # Units
    out.append(heading(2, "Power by unit"))
    out.append("Cells are assigned by the first name of their instance path. A clock-tree buffer is assigned "
               "to the unit of every gate, flop or macro below it when that unit is unique, and to the "
               "shared tree otherwise. Logic with flow names (repair buffers, synthesized gates) carries no "
               "unit name.\n")
    units = study.unit_table()
    rows = []
    for unit, value in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells")):
        power = sum(v for k, v in value.items() if k != "cells")
        rows.append([unit, value["cells"], milli(value["flop"] * 1e3), milli(value["macro"] * 1e3),
                     milli(value["tree"] * 1e3), milli(value["gate"] * 1e3),
                     milli((value["logic"] + value["physical"]) * 1e3), milli(power * 1e3),
                     f"{100 * power / total:.1f}"])
    out.append(rst_table(["Unit", "Cells", "Flops", "Macro", "Tree", "Gates", "Logic", "mW", "Share %"], rows) + "\n")
    figures["units"] = {unit: {key: (val * 1e3 if key != "cells" else val) for key, val in value.items()}
                        for unit, value in units.items()}

    # Clocked fractions
    out.append(heading(3, "Clocked fraction by unit"))
    out.append("The clocked fraction of a flop is the transition rate of its clock pin over that of its clock "
               "port. Clocked cycles are the mean fraction times the cycles of that clock in the window.\n")
    rows = []
    figures["clocked"] = {}
    for unit in sorted({unit_name(name) or "top" for name, group in study.group.items() if group == "flop"}):
        flops = study.flops_of(lambda name: (unit_name(name) or "top") == unit)
        clock = study.clock_figures(flops)
        figures["clocked"][unit] = clock
        rows.append([unit, clock["clock"], clock["flops"], f"{clock['mean']:.4f}", f"{clock['low']:.4f}",
                     f"{clock['high']:.4f}", f"{clock['cycles']:.0f}", f"{clock['domain_cycles']:.0f}"])
    out.append(rst_table(["Unit", "Clock", "Flops", "Mean", "Lowest", "Highest", "Clocked", "Of cycles"], rows) + "\n")

    # SRAM
    sram = sram_figures(study)
    out.append(heading(4, "SRAM macros"))
    out.append("Enabled cycles are the duty of the A_MEN pin times the window cycles. Reads are the duty "
               "of the register that holds enable and not write one cycle later.\n")
    rows = [[row["macro"], f"{row['enabled_cycles']:.0f}", f"{row['men_duty']:.4f}", f"{row['reads']:.0f}",
             f"{row['writes_from_wen']:.0f}", f"{row['ren_duty']:.4f}", milli(row["mw"])] for row in sram]
    out.append(rst_table(["Macro", "Enabled", "A_MEN duty", "Reads", "A_WEN high", "A_REN duty", "mW"], rows) + "\n")

    # Registers
    out.append(heading(5, "Register groups"))
    out.append("A register group holds the flops of one RTL register. Q changes are transitions per clocked "
               "cycle, as the mean and the highest bit. Energies are per flop and clocked cycle, the leaf "
               "figure being the power of the leaf buffers shared out by the clock edges they drive.\n")
    figures["registers"] = {}
    for unit in DETAIL_UNITS:
        registers = defaultdict(list)
        for name in study.flops_of(lambda flop: unit_name(flop) == unit):
            registers[register_name(name)].append(name)
        rows = []
        for register, flops in sorted(registers.items(), key=lambda item: -sum(study.power[f]["total"] for f in item[1])):
            value = study.register_figures(flops)
            figures["registers"][register] = value
            rows.append([register, value["flops"], f"{value['clocked_fraction']:.3f}",
                         f"{value['q_changes_mean']:.3f}", f"{value['q_changes_max']:.3f}",
                         milli(value["flop_mw"]), f"{value['flop_fj']:.1f}", f"{value['leaf_fj']:.1f}"])
        out.append(f"The registers of {unit} are listed by flop power.\n")
        out.append(rst_table(["Register", "Flops", "Clocked", "Q mean", "Q max", "Flop mW", "Flop fJ", "Leaf fJ"],
                             rows) + "\n")

    # Estimates of the release 2.0 measures, left out for a measured layout
    if study.measured:
        return "\n".join(out), figures

    # Gate groups
    results, chosen, cross = gate_groups(study)
    out.append(heading(6, "Proposed gate groups"))
    out.append(f"Each group gets its own clock gate behind the unit gate. The saving is the flop and leaf "
               f"power times the share of unit clocked cycles with the enable low, less "
               f"{GATE_COST_W * 1e6:.1f} uW a new gate.\n")
    rows = []
    for row in results:
        rows.append([row["label"], row["title"], row["flops"], milli(row["flop_mw"]), milli(row["leaf_mw"]),
                     f"{row['enable_cycles']:.0f}", f"{row['unit_cycles']:.0f}", milli(row["saving_mw"])])
    gate_total = sum(row["saving_mw"] for row in results)
    rows.append(["total", "", sum(row["flops"] for row in results), milli(sum(r["flop_mw"] for r in results)),
                 milli(sum(r["leaf_mw"] for r in results)), "", "", milli(gate_total)])
    out.append(rst_table(["Group", "Registers", "Flops", "Flop mW", "Leaf mW", "Enabled", "Unit clocked",
                          "Saving mW"], rows, left=2) + "\n")
    out.append("The enable cycles of each group are estimated as follows.\n")
    out.append(rst_table(["Group", "Estimate"], [[row["label"], row["method"]] for row in results], left=2) + "\n")
    out.append(f"As cross-checks, the passes are {cross['passes_from_compare_active']:.0f} from compare_active "
               f"and {cross['passes_from_reads']:.1f} from the reads, and the coefficients are "
               f"{cross['coefficients_from_pair_half']:.0f} from pair_half and "
               f"{cross['coefficients_from_rotator_valid']:.0f} from the last rotator valid stage.\n")
    candidates = further_candidates(study, chosen)
    out.append(f"Further registers of {', '.join(CANDIDATE_UNITS)} with at least {CANDIDATE_MIN_FLOPS} flops "
               f"and a highest-bit Q change below {CANDIDATE_CHANGE_LIMIT:.0%} of clocked cycles are listed "
               f"below. Their bound takes the highest-bit change rate as the enable rate, so it is optimistic.\n")
    rows = [[row["register"], row["flops"], f"{row['clocked_fraction']:.3f}", f"{row['q_changes_max']:.3f}",
             milli(row["flop_mw"]), milli(row["leaf_mw"]), milli(row["saving_bound_mw"])]
            for row in sorted(candidates, key=lambda item: -item["saving_bound_mw"])]
    out.append(rst_table(["Register", "Flops", "Clocked", "Q max", "Flop mW", "Leaf mW", "Bound mW"], rows) + "\n")
    figures["gate_groups"] = results
    figures["gate_groups_total_mw"] = gate_total
    figures["gate_group_checks"] = cross
    figures["candidates"] = candidates

    # Read enable
    out.append(heading(7, "SRAM read enable"))
    out.append("A_REN is driven as not write, so it is high in most cycles with A_MEN low. Driving it as "
               "enable and not write removes the clock energy of those idle edges. The energies are the "
               "Liberty internal energy of A_CLK for A_MEN and A_WEN low.\n")
    rows = [[row["macro"], f"{row['idle_edges']:.0f}", f"{row['idle_read_high_edges']:.0f}",
             f"{row['energy_idle_read_high_pj']:.4f}", f"{row['energy_idle_read_low_pj']:.4f}",
             f"{row['saving_mw'] * 1e3:.2f}"] for row in sram]
    sram_total = sum(row["saving_mw"] for row in sram)
    rows.append(["total", "", "", "", "", f"{sram_total * 1e3:.2f}"])
    out.append(rst_table(["Macro", "A_MEN low", "A_REN high", "E high pJ", "E low pJ", "Saving uW"], rows) + "\n")
    figures["sram"] = sram
    figures["sram_total_mw"] = sram_total
    figures["total_saving_mw"] = gate_total + sram_total
    write_total = sum(row["write_enable_saving_mw"] for row in sram)
    figures["sram_write_enable_total_mw"] = write_total
    out.append(f"Driving A_WEN as enable and write would remove a further {write_total * 1e3:.1f} uW of idle "
               f"edges with A_WEN high, nearly all in the coefficient buffers, whose write follows the even "
               f"cycles. That figure is not counted in the saving.\n")
    out.append(f"The estimated saving of both changes is {gate_total + sram_total:.3f} mW "
               f"({100 * (gate_total + sram_total) / (total * 1e3):.1f} % of the total).\n")

    figures["tree_buffers"] = {name: {"level": study.levels[name], "owner": study.owners[name],
                                      "mw": study.power[name]["total"] * 1e3,
                                      "fj_per_edge": study.leaf_energy.get(name, 0.0) * 1e15}
                               for name in study.tree.buffers}
    return "\n".join(out), figures


def main():
    parser = argparse.ArgumentParser(description="Power tables of the sign-off power and workload activity")
    parser.add_argument("--power", type=Path, default=SIGNOFF / "power" / "instances.tsv")
    parser.add_argument("--activity", type=Path, default=SIGNOFF / "activity" / "activity.tcl")
    parser.add_argument("--netlist", type=Path,
                        default=BUILD / "flow" / "results" / "ihp-sg13g2" / "xte" / "g150" / "6_final.v")
    parser.add_argument("--liberty", type=Path, nargs="+",
                        default=[PDK_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"])
    parser.add_argument("--macro-liberty", type=Path, nargs="+",
                        default=[SIGNOFF / "power" / f"macro{index}.lib" for index in range(3)])
    parser.add_argument("--clock", nargs="+", default=["core_clk", "axi_clk"],
                        help="clock ports, the first being the reference")
    parser.add_argument("--cycles", type=int, default=24172)
    parser.add_argument("--period", type=float, default=6.6665, help="core clock period in ns")
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--title", default="Release 2.0")
    parser.add_argument("--measured", action="store_true",
                        help="sections 1 to 5 only, without the estimates of new gates")
    arguments = parser.parse_args()

    for path in [arguments.power, arguments.activity, arguments.netlist, *arguments.liberty,
                 *arguments.macro_liberty]:
        if not path.is_file():
            sys.exit(f"power groups: missing input {path}")
    try:
        study = Study(arguments)
        text, figures = report(study)
    except DataError as error:
        sys.exit(f"power groups: {error}")
    print(text)
    arguments.json.parent.mkdir(parents=True, exist_ok=True)
    arguments.json.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()
