#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell sets against their mix, reach and wiring
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

import numpy as np

FANOUT_LIMIT = 8
LISTED = 20

SPARE = re.compile(r"spare_(\d+)_(.+)$")
ROLE = re.compile(r"(flop|tie|nand2|nor2|aoi21|oai21|aoi22|mux2|xor2|inv|buffer)_\d+|clock_gate|reset_buffer")
ROLE_MASTERS = {
    "flop":         r"sg13g2_sdfrbpq_1",
    "clock_gate":   r"sg13g2_slgcp_1",
    "reset_buffer": r"sg13g2_buf_\d+",
    "tie":          r"sg13g2_tielo",
    "nand2":        r"sg13g2_nand2_\d+",
    "nor2":         r"sg13g2_nor2_\d+",
    "aoi21":        r"sg13g2_a21oi_\d+",
    "oai21":        r"sg13g2_o21ai_\d+",
    "aoi22":        r"sg13g2_a22oi_\d+",
    "mux2":         r"sg13g2_mux2_\d+",
    "xor2":         r"sg13g2_xor2_\d+",
    "inv":          r"sg13g2_inv_\d+",
    "buffer":       r"sg13g2_buf_\d+",
}

FILL        = re.compile(r"sg13g2_(fill|decap)_")
BUFFERS     = re.compile(r"sg13g2_(buf|clkbuf)")
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|clkbuf)")
CHAIN_CELLS = re.compile(r"sg13g2_(buf|clkbuf|inv|dlygate)")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
ROTATED     = {"E", "W", "FE", "FW"}

ROW_LINE   = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+) ;$")
PLACEMENT  = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS       = re.compile(r"(?:^|\s)\+\s")
PIN_BLOCK  = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
BLOCKAGE   = re.compile(r"^- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
SKIP_SECTIONS = ("VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS",
                 "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS")
HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
                "DIEAREA", "END")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# =============================================================================
# LEF and DEF readers
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name, self.kind, self.size, self.pins = name, "", None, {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths, errors):
    macros, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
        for site in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            sites[site[1]] = read_size(site[2])
        blocks = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if len(blocks) != len(re.findall(r"^MACRO\s+\S+\s*$", text, re.M)):
            errors.append(f"{path}: {len(blocks)} of its MACROs read")
        for name, body in blocks:
            macro = macros[name] = Macro(name)
            pins = list(PIN_BLOCK.finditer(body))
            outside = PIN_BLOCK.sub("", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", outside, re.M)
            macro.kind, macro.size = kind[1] if kind else "", read_size(outside)
            for pin in pins:
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin[2], re.M)
                macro.pins[pin[1]] = (direction[1] if direction else "", use[1] if use else "SIGNAL")
    return macros, sites


def read_size(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    return (float(size[1]), float(size[2])) if size else None


class Cell:
    def __init__(self, master, x=None, y=None, orient="N"):
        self.master, self.x, self.y, self.orient = master, x, y, orient


class Design:
    def __init__(self):
        self.units = None
        self.rows, self.cells, self.ports, self.nets, self.pin_net = [], {}, {}, {}, {}
        self.blockages = []


def read_def(path, errors):
    design = Design()
    section, parts, head_done = None, [], False
    declared, counted = {}, Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if section and text == f"END {section}":
                section = None
            elif section in READ_SECTIONS:
                # Only the connections of a net are kept, never its wiring
                if not parts and words[0] != "-":
                    errors.append(f"{path}:{number}: not read: {text[:60]}")
                    continue
                if not head_done:
                    parts.append(text)
                    head_done = section == "NETS" and PLUS.search(text) is not None
                if text.endswith(";"):
                    counted[section] += 1
                    add_statement(design, section, " ".join(parts), f"{path}:{number}", errors)
                    parts, head_done = [], False
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                box = BLOCKAGE.match(text)
                if box:
                    design.blockages.append(tuple(int(box[i]) for i in range(1, 5)))
                else:
                    errors.append(f"{path}:{number}: placement blockage not read: {text[:60]}")
            elif section:
                continue
            elif words[0] in READ_SECTIONS + SKIP_SECTIONS:
                section = words[0]
                declared[section] = int(words[1]) if len(words) == 3 and words[1].isdigit() else -1
            elif words[0] == "ROW" and ROW_LINE.match(text):
                row = ROW_LINE.match(text)
                design.rows.append((row[1], row[2], row[5], *(int(row[i]) for i in (3, 4, 6, 7, 8, 9))))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                design.units = int(words[3])
            elif words[0] not in HEADER_WORDS:
                errors.append(f"{path}:{number}: not read: {text[:60]}")

    if section:
        errors.append(f"{path}: section {section} is not closed")
    for name in READ_SECTIONS:
        if declared.get(name, -1) != counted[name]:
            errors.append(f"{path}: {name} declares {declared.get(name, 'nothing')}, holds {counted[name]}")
    if not design.rows or not design.units:
        errors.append(f"{path}: no ROW or no UNITS DISTANCE MICRONS")
    return design


def add_statement(design, section, text, where, errors):
    name = re.match(r"- (\S+)", text)
    if section == "COMPONENTS":
        master, place = re.match(r"- \S+ (\S+)", text), PLACEMENT.search(text)
        if master and place:
            design.cells[unescape(name[1])] = Cell(master[1], int(place[2]), int(place[3]), place[4])
        elif master and "+ UNPLACED" in text:
            design.cells[unescape(name[1])] = Cell(master[1])
        else:
            errors.append(f"{where}: component not read: {text[:60]}")
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if name and direction:
            design.ports[unescape(name[1])] = direction[1]
        else:
            errors.append(f"{where}: pin not read: {text[:60]}")
    else:
        head = PLUS.split(text, maxsplit=1)[0].rstrip(" ;")
        if not name or CONNECTION.sub("", head[name.end():]).strip():
            errors.append(f"{where}: net not read: {text[:60]}")
            return
        net = design.nets[unescape(name[1])] = []
        for inst, pin in CONNECTION.findall(head):
            net.append((inst if inst == "PIN" else unescape(inst), unescape(pin)))
            design.pin_net[net[-1]] = unescape(name[1])


# =============================================================================
# Netlist queries
# =============================================================================

class Netlist:
    def __init__(self, design, macros, errors):
        self.design, self.macros, self.driver_cache = design, macros, {}
        masters = {cell.master for cell in design.cells.values()}
        errors.extend(f"master {name} is in no LEF or has no SIZE" for name in sorted(masters)
                      if name not in macros or macros[name].size is None)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if pin not in (design.ports if inst == "PIN" else self.macro(inst).pins):
                    errors.append(f"net {net}: {inst} {pin} is in neither the DEF nor the LEFs")

    def macro(self, inst):
        cell = self.design.cells.get(inst)
        return self.macros.get(cell.master, Macro("")) if cell else Macro("")

    def net_of(self, inst, pin):
        return self.design.pin_net.get((inst, pin))

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.design.ports.get(pin) == "INPUT"
        return self.macro(inst).pins.get(pin, ("",))[0] == "OUTPUT"

    def drivers(self, net):
        if net not in self.driver_cache:
            self.driver_cache[net] = [c for c in self.design.nets.get(net, []) if self.is_driver(*c)]
        return self.driver_cache[net]

    def loads(self, net):
        return [c for c in self.design.nets.get(net, []) if not self.is_driver(*c)]

    def box(self, inst):
        cell = self.design.cells[inst]
        width, height = (round(v * self.design.units) for v in self.macro(inst).size or (0, 0))
        if cell.orient in ROTATED:
            width, height = height, width
        return cell.x, cell.y, cell.x + width, cell.y + height

    def through(self, inst, pattern, gates=False):
        macro = self.macro(inst)
        if gates and CLOCK_GATES.match(macro.name):
            return "CLK"
        inputs = macro.signal_pins("INPUT")
        return inputs[0] if pattern.match(macro.name) and len(inputs) == 1 else None

    def trace_back(self, net, pattern, gates=False):
        seen = set()
        while net is not None and net not in seen and len(self.drivers(net)) == 1:
            seen.add(net)
            inst, pin = self.drivers(net)[0]
            follow = None if inst == "PIN" else self.through(inst, pattern, gates)
            if follow is None:
                return inst, pin
            net = self.net_of(inst, follow)
        return None

    def trace_even(self, net):
        # Repair puts inverter pairs and hold delay cells on long nets such as
        # scan_en, so a pin is traced through them with an even count of inverters
        seen, inverted = set(), False
        while net is not None and net not in seen and len(self.drivers(net)) == 1:
            seen.add(net)
            inst, pin = self.drivers(net)[0]
            follow = None if inst == "PIN" else self.through(inst, CHAIN_CELLS)
            if follow is None:
                return None if inverted else (inst, pin)
            inverted ^= self.macro(inst).name.startswith("sg13g2_inv")
            net = self.net_of(inst, follow)
        return None

    def trace_forward(self, net, pattern):
        ends, queue, seen = set(), deque([net]), {net}
        while queue:
            for inst, pin in self.loads(queue.popleft()):
                if inst == "PIN" or self.through(inst, pattern) != pin:
                    ends.add((inst, pin))
                    continue
                for output in self.macro(inst).signal_pins("OUTPUT"):
                    following = self.net_of(inst, output)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return ends


def named(connection):
    return "none" if connection is None else " ".join(connection)


def role_of(name):
    match = SPARE.match(name) and ROLE.fullmatch(SPARE.match(name)[2])
    return match[1] or match[0] if match else None


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def item(self, name, ok, detail, problems=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {detail}")
        for problem in problems[:LISTED]:
            print(f"      {problem}")
        if len(problems) > LISTED:
            print(f"      ... {len(problems) - LISTED} more")
        self.passed += bool(ok)
        self.failed += not ok


# =============================================================================
# Checks
# =============================================================================

def check_sets(netlist, mix, expected, report):
    cells = netlist.design.cells
    sets = defaultdict(list)
    for name in cells:
        if SPARE.match(name):
            sets[int(SPARE.match(name)[1])].append(name)

    complete, problems = {}, []
    for number in sorted(sets):
        found = Counter(cells[name].master for name in sets[number])
        faults = [f"{master} {found[master]} of {mix.get(master, 0)}" for master in sorted(set(found) | set(mix))
                  if found[master] != mix.get(master, 0)]
        for name in sets[number]:
            if role_of(name) is None or not re.fullmatch(ROLE_MASTERS[role_of(name)], cells[name].master):
                faults.append(f"{name} is a {cells[name].master} of no known role")
            if cells[name].x is None:
                faults.append(f"{name} is not placed")
        if faults:
            problems.append(f"set {number}: " + ", ".join(faults))
        else:
            complete[number] = sets[number]

    gaps = sorted(set(range(max(sets, default=-1) + 1)) - set(sets))
    if gaps:
        problems.append(f"set numbers missing: {' '.join(map(str, gaps))}")
    if expected is not None and len(complete) != expected:
        problems.append(f"{len(complete)} complete sets, {expected} expected")
    listing = ",".join(f"{master}={count}" for master, count in mix.items())
    report.item("sets", complete and not problems, f"{len(complete)} complete of {len(sets)} sets, mix {listing}",
                problems)
    return sets, complete


def check_share(netlist, low, high, report):
    cells = netlist.design.cells
    excluded = sum(1 for cell in cells.values() if FILL.match(cell.master))
    antenna = sum(1 for cell in cells.values() if cell.master.startswith("sg13g2_antenna"))
    spares = sum(1 for name in cells if SPARE.match(name))
    block = len(cells) - excluded
    share = 100.0 * spares / block if block else 0.0
    report.item("share", block and low <= share <= high,
                f"{share:.2f}% ({spares} spare of {block} cells, target {low:g} to {high:g}%), "
                f"{excluded} fill and decap cells excluded, {antenna} antenna cells counted")


def check_reach(netlist, sites, complete, reach_um, report, recorded=False):
    design = netlist.design
    units = design.units
    columns, lines = [], []
    for name, site, orient, x, y, count_x, count_y, step_x, step_y in design.rows:
        if not sites.get(site):
            report.item("reach", False, f"site {site} of row {name} is in no LEF")
            return
        width, height = (round(v * units) for v in sites[site])
        if orient in ROTATED:
            width, height = height, width
        grid_x, grid_y = np.meshgrid(x + np.arange(count_x) * step_x + width / 2,
                                     y + np.arange(count_y) * step_y + height / 2)
        columns.append(grid_x.ravel())
        lines.append(grid_y.ravel())
    x, y = np.concatenate(columns), np.concatenate(lines)

    # Each site counts at its centre, less those under a macro or a
    # placement blockage, where no cell can stand
    free = np.ones(x.size, dtype=bool)
    for name, cell in design.cells.items():
        if netlist.macro(name).kind == "BLOCK" and cell.x is not None:
            x0, y0, x1, y1 = netlist.box(name)
            free &= ~((x >= x0) & (x < x1) & (y >= y0) & (y < y1))
    for x0, y0, x1, y1 in design.blockages:
        free &= ~((x >= x0) & (x < x1) & (y >= y0) & (y < y1))
    x, y = x[free], y[free]
    if not complete:
        report.item("reach", False, f"no complete set to reach {x.size} sites")
        return

    # Distance to the centre of the nearest set's box. Each set's cells lie
    # within the extent of that centre, which check_extent holds.
    best = np.full(x.size, np.inf)
    for names in complete.values():
        boxes = np.array([netlist.box(name) for name in names])
        centre_x = (boxes[:, 0].min() + boxes[:, 2].max()) / 2
        centre_y = (boxes[:, 1].min() + boxes[:, 3].max()) / 2
        distance = np.abs(x - centre_x) + np.abs(y - centre_y)
        np.minimum(best, distance, out=best)
    worst = int(np.argmax(best))
    far = best > reach_um * units
    tiles = Counter(zip((x[far] / units // 100).astype(int) * 100, (y[far] / units // 100).astype(int) * 100))
    holes = [f"{count} sites beyond reach in the 100 um tile at ({tile_x}, {tile_y}) um"
             for (tile_x, tile_y), count in sorted(tiles.items())]
    # After a fix has used sets, the reach of the untouched ones is recorded,
    # since no metal-only change can restore it
    detail = (f"worst site {best[worst] / units:.1f} um from a set at ({x[worst] / units:.2f}, "
              f"{y[worst] / units:.2f}), {int(far.sum())} of {x.size} sites beyond {reach_um:g} um")
    if recorded:
        report.item("reach", True, f"recorded for the {len(complete)} untouched sets: {detail}", holes)
    else:
        report.item("reach", not far.any(), detail, holes)


def check_extent(netlist, complete, extent_um, report, which="every cell"):
    units = netlist.design.units
    worst, worst_set, problems = 0.0, None, []
    for number, names in sorted(complete.items()):
        boxes = np.array([netlist.box(name) for name in names])
        centre_x = (boxes[:, 0].min() + boxes[:, 2].max()) / 2
        centre_y = (boxes[:, 1].min() + boxes[:, 3].max()) / 2
        far = (np.maximum(np.abs(boxes[:, 0] - centre_x), np.abs(boxes[:, 2] - centre_x))
               + np.maximum(np.abs(boxes[:, 1] - centre_y), np.abs(boxes[:, 3] - centre_y))) / units
        if far.max() > worst:
            worst, worst_set = float(far.max()), number
        if far.max() > extent_um:
            problems.append(f"set {number}: {names[int(np.argmax(far))]} {far.max():.1f} um from its centre")
    if not complete:
        report.item("extent", False, "no complete set")
        return
    report.item("extent", not problems,
                f"{which} within {worst:.1f} um of its set's centre (set {worst_set}, limit {extent_um:g} um)",
                problems)


def check_fanout(netlist, sets, reset_room, before_tree, report, report_file):
    limits, feeds, problems = {}, defaultdict(list), []
    for net in netlist.design.nets:
        kind = re.fullmatch(r"spare_\d+_(clock|reset)", net)
        if net.startswith("spare_"):
            limits[net] = kind and FANOUT_LIMIT - (reset_room if kind[1] == "reset" else 0)
    for name in (name for names in sets.values() for name in names):
        pin = {"clock_gate": "CLK", "reset_buffer": "A"}.get(role_of(name))
        if pin and netlist.net_of(name, pin) is None:
            problems.append(f"{name} {pin} is unconnected")
        elif pin == "CLK" and before_tree:
            continue
        elif pin:
            limits[netlist.net_of(name, pin)] = FANOUT_LIMIT
            feeds[netlist.net_of(name, pin)].append(name)

    table = [f"{'net':<32} {'driver':<36} {'loads':>5} {'limit':>5}  feeds"]
    most = Counter()
    for net in sorted(limits):
        loads, limit, drivers = len(netlist.loads(net)), limits[net], netlist.drivers(net)
        group = "feeding" if feeds[net] else re.sub(r"spare_\d+_([a-z]+).*", r"\1", net)
        most[group] = max(most[group], loads)
        if limit and loads > limit:
            problems.append(f"{net} has {loads} loads, limit {limit}")
        table.append(f"{net:<32} {named(drivers[0] if drivers else None):<36} {loads:>5} {limit or '-':>5}  "
                     + " ".join(feeds[net][:3]) + (" ..." if len(feeds[net]) > 3 else ""))
    figures = ", ".join(f"{group} {most[group]}" for group in ("clock", "reset", "feeding"))
    report.item("fanout", sets and not problems,
                f"most loads: {figures} (limit {FANOUT_LIMIT}, reset nets {FANOUT_LIMIT - reset_room})"
                + (", the clock gates' inputs left to the tree builder" if before_tree else ""), problems)
    print("\n".join("      " + line for line in table))
    if report_file:
        with open(report_file, "w") as handle:
            handle.write("\n".join(table) + "\n")


def check_connections(netlist, sets, report, gate_apart=False, before_tree=False):
    design = netlist.design
    problems = []

    def tied(net, number):
        drivers = netlist.drivers(net)
        return net is not None and re.fullmatch(rf"spare_{number}_low_\d+", net) and len(drivers) == 1 and \
            role_of(drivers[0][0]) == "tie" and all(inst.startswith(f"spare_{number}_") for inst, _ in design.nets[net])

    def expect(ok, name, pin, wanted):
        if not ok:
            problems.append(f"{name} {pin} is on {netlist.net_of(name, pin)}, not {wanted}")

    # Reset root of the design's own core_clk flops. Flops without a reset
    # have RESET_B tied high, so the root that most flops share is taken.
    roots = Counter()
    for name in design.cells:
        pins = netlist.macro(name).pins
        if "CLK" in pins and "RESET_B" in pins and not SPARE.match(name) and \
                netlist.trace_back(netlist.net_of(name, "CLK"), CLOCK_CELLS, gates=True) == ("PIN", "core_clk"):
            roots[netlist.trace_back(netlist.net_of(name, "RESET_B"), BUFFERS)] += 1
    reset_root, reset_count = roots.most_common(1)[0] if roots else (None, 0)

    scan_en, core_clk = ("PIN", "scan_en"), ("PIN", "core_clk")
    for number, names in sets.items():
        clock, reset, low = f"spare_{number}_clock", f"spare_{number}_reset", f"a tie net of set {number}"
        for name in names:
            role, macro = role_of(name), netlist.macro(name)
            pins = defaultdict(lambda: None, {pin: netlist.net_of(name, pin) for pin in macro.pins})
            if role == "flop":
                source = netlist.trace_back(pins["SCD"], CHAIN_CELLS) or ("PIN", "")
                sinks = netlist.trace_forward(pins["Q"], CHAIN_CELLS) if pins["Q"] else set()
                expect(tied(pins["D"], number), name, "D", low)
                expect(netlist.trace_even(pins["SCE"]) == scan_en, name, "SCE", "scan_en")
                if not gate_apart:
                    expect(netlist.drivers(clock) == [(f"spare_{number}_clock_gate", "GCLK")] and pins["CLK"] == clock,
                           name, "CLK", f"{clock} from its clock gate")
                elif before_tree:
                    expect(netlist.drivers(clock) == [(f"spare_{number}_clock_gate", "GCLK")] and pins["CLK"] == clock,
                           name, "CLK", f"{clock} from its clock gate, unbuffered until the tree is built")
                else:
                    expect(netlist.trace_back(pins["CLK"], BUFFERS) == (f"spare_{number}_clock_gate", "GCLK"),
                           name, "CLK", f"{clock} from its clock gate, or a buffer of it")
                expect(netlist.drivers(reset) == [(f"spare_{number}_reset_buffer", "X")] and pins["RESET_B"] == reset,
                       name, "RESET_B", f"{reset} from its reset buffer")
                expect(source[0] == "PIN" and source[1].startswith("scan_in") or source[0] not in ("PIN", name)
                       and source[1] == "Q" and "SCD" in netlist.macro(source[0]).pins,
                       name, "SCD", "a chain from another flop's Q or scan_in")
                expect(any(inst == "PIN" and pin.startswith("scan_out") or inst not in ("PIN", name) and pin == "SCD"
                           for inst, pin in sinks), name, "Q", "a chain to another flop's SCD or scan_out")
            elif role == "clock_gate":
                expect(netlist.trace_back(pins["CLK"], CLOCK_CELLS) == core_clk, name, "CLK", "a buffered core_clk")
                expect(netlist.trace_even(pins["SCE"]) == scan_en, name, "SCE", "scan_en")
                # The enable can instead be held low by a flop of the set whose D is
                # tied, because the timer takes a gate with a constant enable as a
                # constant clock and would leave the set's flops untimed.
                holder = (netlist.drivers(pins["GATE"]) or [("PIN", "")])[0]
                hold = pins["GATE"]
                if gate_apart:
                    # The enable runs from the set to the gate, which repair may buffer
                    holder = netlist.trace_back(pins["GATE"], BUFFERS) or ("PIN", "")
                    hold = netlist.net_of(*holder) if holder[0] != "PIN" else None
                held = hold == f"spare_{number}_hold" and role_of(holder[0]) == "flop" and \
                    holder[0].startswith(f"spare_{number}_") and holder[1] == "Q" and \
                    tied(netlist.net_of(holder[0], "D"), number)
                expect(tied(pins["GATE"], number) or held, name, "GATE", f"{low} or a flop of the set")
                expect(pins["GCLK"] == clock, name, "GCLK", clock)
            elif role == "reset_buffer":
                expect(reset_root and netlist.trace_back(pins["A"], BUFFERS) == reset_root, name, "A",
                       f"the reset of the core_clk flops ({named(reset_root)})")
                expect(pins["X"] == reset, name, "X", reset)
            elif role == "tie":
                for pin in macro.signal_pins("OUTPUT"):
                    expect(tied(pins[pin], number), name, pin, low)
            elif role:
                for pin in macro.signal_pins("INPUT"):
                    expect(tied(pins[pin], number), name, pin, low)
                for pin in macro.signal_pins("OUTPUT"):
                    if pins[pin] and len(design.nets[pins[pin]]) > 1:
                        problems.append(f"{name} {pin} drives {pins[pin]}")
    report.item("connections", sets and not problems,
                f"{sum(map(len, sets.values()))} spare cells, {len(problems)} faults, reset root of the core_clk "
                f"flops {named(reset_root)} ({reset_count} of {sum(roots.values())})", problems)


def centre(netlist, inst):
    x0, y0, x1, y1 = netlist.box(inst)
    return (x0 + x1) / 2, (y0 + y1) / 2


def check_gates_apart(netlist, sets, bodies, sink_um, drive_um, segment_um, before_tree, report):
    design, units = netlist.design, netlist.design.units
    core_clk = ("PIN", "core_clk")
    gates = {number: f"spare_{number}_clock_gate" for number, names in sorted(sets.items())
             if f"spare_{number}_clock_gate" in names and design.cells[f"spare_{number}_clock_gate"].x is not None}
    if not gates:
        for item in ("attach", "gated nets", "gate sinks"):
            report.item(item, False, "no placed spare clock gate")
        return

    # Ungated sinks: flops and unit gates that core_clk reaches through
    # buffers only. SRAMs and the spare cells themselves never count.
    sources = {}

    def source(net):
        if net not in sources:
            sources[net] = netlist.trace_back(net, BUFFERS)
        return sources[net]

    sinks, group_gates = [], set()
    for name, cell in design.cells.items():
        net = netlist.net_of(name, "CLK")
        if net is None or cell.x is None or SPARE.match(name) or netlist.macro(name).kind == "BLOCK":
            continue
        if source(net) == core_clk:
            sinks.append(name)
        elif CLOCK_GATES.match(cell.master) and source(net) and CLOCK_GATES.match(netlist.macro(source(net)[0]).name):
            group_gates.add(name)

    # Attach point of each gate
    problems, leaves = [], set()
    for number, gate in gates.items():
        net = netlist.net_of(gate, "CLK")
        if net is None:
            problems.append(f"{gate} CLK is unconnected")
            continue
        leaves.add(net)
        upstream = source(net)
        if upstream != core_clk:
            behind = upstream and upstream[0] != "PIN" and CLOCK_GATES.match(netlist.macro(upstream[0]).name)
            problems.append(f"{gate} CLK is on {net}, " + (f"behind the clock gate {upstream[0]}" if behind
                                                            else f"which reaches {named(upstream)}, not core_clk"))
        if before_tree:
            continue
        for inst, pin in netlist.loads(net):
            if netlist.macro(inst).kind == "BLOCK":
                problems.append(f"{gate} CLK is on {net}, which clocks the SRAM {inst} {pin}")
            elif inst in group_gates:
                problems.append(f"{gate} CLK is on {net}, which clocks the register-group gate {inst}")
    # Before the tree every gate hangs on the clock's root net, which holds
    # the SRAM clock pins until the tree builder gives the gates their leaves
    report.item("attach", not problems,
                f"{len(gates)} gates on {len(leaves)} net{'s' * (len(leaves) != 1)}, each to reach core_clk through "
                "buffers only" + (", the SRAM and register-group loads left to the tree builder" if before_tree
                                  else " and clock no SRAM or register-group gate"), problems)

    # Gated net of each gate, walked through the buffers of its own tree.
    # Each segment's span is the half-perimeter of its cells' centres, with
    # a shorter bound where the gate itself drives; the flops' clock slew is
    # left to sign-off's clock slew check.
    problems, buffers, most = [], 0, 0
    longest = {True: (0.0, None), False: (0.0, None)}
    for number, gate in gates.items():
        flops = {(name, "CLK") for name in sets[number] if role_of(name) == "flop"}
        ends, queue, seen = set(), deque([(gate, netlist.net_of(gate, "GCLK"))]), set()
        while queue:
            driver, net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            loads = netlist.loads(net)
            most = max(most, len(loads))
            if len(loads) > FANOUT_LIMIT:
                problems.append(f"set {number}: {net} has {len(loads)} loads, limit {FANOUT_LIMIT}")
            if len(netlist.drivers(net)) != 1:
                problems.append(f"set {number}: {net} has {len(netlist.drivers(net))} drivers")
            points = [centre(netlist, inst) for inst in [driver] + [inst for inst, _ in loads] if inst != "PIN"]
            length = (max(x for x, _ in points) - min(x for x, _ in points)
                      + max(y for _, y in points) - min(y for _, y in points)) / units
            limit = drive_um if driver == gate else segment_um
            if length > longest[driver == gate][0]:
                longest[driver == gate] = (length, net)
            # Before the tree the gated net runs unbuffered, and its own tree
            # bounds its spans
            if length > limit and not before_tree:
                problems.append(f"set {number}: {net} from {driver} spans {length:.1f} um, limit {limit:g} um")
            for inst, pin in loads:
                if inst != "PIN" and netlist.through(inst, BUFFERS) == pin and not SPARE.match(inst):
                    buffers += 1
                    queue.append((inst, netlist.net_of(inst, netlist.macro(inst).signal_pins("OUTPUT")[0])))
                else:
                    ends.add((inst, pin))
        wanted = flops
        if before_tree and buffers:
            problems.append(f"set {number}: the gated net holds buffers before the tree")
        if ends != wanted:
            problems.append(f"set {number}: the gated net reaches {' '.join(sorted(map(named, ends))) or 'nothing'}"
                            f", not {' '.join(sorted(map(named, wanted))) or 'nothing'}")
    if before_tree:
        detail = (f"{len(gates)} gated nets, each to reach exactly its two flops, unbuffered until the tree, "
                  f"longest {longest[True][0]:.1f} um on {longest[True][1]}")
    else:
        detail = (f"{len(gates)} gated nets, each to reach exactly its two flops, {buffers} buffers, most loads "
                  f"{most} (limit {FANOUT_LIMIT}), longest from a gate {longest[True][0]:.1f} um on "
                  f"{longest[True][1]} (limit {drive_um:g} um), from a buffer {longest[False][0]:.1f} um on "
                  f"{longest[False][1]} (limit {segment_um:g} um)")
    report.item("gated nets", not problems, detail, problems)

    # Gap from each gate's box to its nearest ungated sink's, and how far
    # the gate stands from its set
    if not sinks:
        report.item("gate sinks", False, "core_clk reaches no flop or clock gate through buffers only")
        return
    boxes = np.array([netlist.box(name) for name in sinks], dtype=float)
    problems, worst, away = [], (-1.0, None, None), []
    for number, gate in gates.items():
        x0, y0, x1, y1 = netlist.box(gate)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = (np.maximum(0, np.maximum(boxes[:, 0] - x1, x0 - boxes[:, 2]))
                    + np.maximum(0, np.maximum(boxes[:, 1] - y1, y0 - boxes[:, 3]))) / units
        nearest = int(np.argmin(distance))
        if distance[nearest] > worst[0]:
            worst = (float(distance[nearest]), gate, sinks[nearest])
        if distance[nearest] > sink_um:
            problems.append(f"{gate} {distance[nearest]:.1f} um from its nearest ungated sink {sinks[nearest]}")
        if bodies.get(number):
            body = np.array([netlist.box(name) for name in bodies[number]])
            away.append((abs((body[:, 0].min() + body[:, 2].max()) / 2 - x)
                         + abs((body[:, 1].min() + body[:, 3].max()) / 2 - y)) / units)
    report.item("gate sinks", not problems,
                f"worst {worst[1]} {worst[0]:.1f} um from its nearest ungated sink {worst[2]} (limit {sink_um:g} um "
                f"edge to edge, {len(sinks)} sinks), gates {np.mean(away) if away else 0:.0f} um from their sets' "
                f"centres on average, at most {max(away, default=0):.0f} um", problems)


def used_inventory(netlist, sets, used, report):
    """Cells of the used sets that the fix took, by kind: a logic cell with
    an input off the set's tie nets or a loaded output, a flop whose D is off
    its tie net, and a gate whose enable is off its holding flop."""
    design = netlist.design
    taken, problems = {}, []
    for number in used:
        if number not in sets:
            problems.append(f"set {number} is named as used but does not exist")
            continue
        kinds = Counter()
        for name in sets[number]:
            role, macro = role_of(name), netlist.macro(name)
            pins = {pin: netlist.net_of(name, pin) for pin in macro.pins}
            off_tie = [pin for pin in macro.signal_pins("INPUT")
                       if pins.get(pin) and not re.fullmatch(rf"spare_{number}_low_\d+", pins[pin])]
            if role == "flop":
                busy = bool(pins.get("D")) and not re.fullmatch(rf"spare_{number}_low_\d+", pins["D"])
            elif role == "clock_gate":
                busy = pins.get("GATE") != f"spare_{number}_hold"
            elif role in ("reset_buffer", "tie"):
                busy = False
            else:
                loaded = any(pins.get(pin) and len(design.nets[pins[pin]]) > 1
                             for pin in macro.signal_pins("OUTPUT"))
                busy = bool(off_tie) or loaded
            if busy:
                kinds[design.cells[name].master] += 1
        taken[number] = kinds
        listing = ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())) or "none"
        print(f"      set {number}: {sum(kinds.values())} cells used: {listing}")
    report.item("used", not problems and all(taken.values()),
                f"{sum(sum(kinds.values()) for kinds in taken.values())} cells used in sets "
                f"{' '.join(map(str, used))}, which the per-set checks leave out", problems)


def check_cone(netlist, clearance_um, report):
    start = netlist.net_of("PIN", "east_ready")
    if start is None:
        report.item("cone", False, "port east_ready is on no net")
        return
    cone, ends, queue, seen = set(), set(), deque([start]), {start}
    while queue:
        for inst, pin in netlist.loads(queue.popleft()):
            macro = netlist.macro(inst)
            if inst == "PIN" or inst in cone:
                continue
            if macro.kind == "BLOCK" or "CLK" in macro.pins:
                ends.add(inst)
                continue
            cone.add(inst)
            for output in macro.signal_pins("OUTPUT"):
                following = netlist.net_of(inst, output)
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)

    spares = [name for name, cell in netlist.design.cells.items() if SPARE.match(name) and cell.x is not None]
    detail = f"east_ready cone {len(cone)} cells to {len(ends)} endpoints"
    if not spares or not cone:
        report.item("cone", True, f"{detail}, nothing to compare")
        return
    cone_names = sorted(cone)
    spare = np.array([netlist.box(name) for name in spares], dtype=float)[:, None, :]
    cell = np.array([netlist.box(name) for name in cone_names], dtype=float)[None, :, :]
    gap_x = np.maximum(0, np.maximum(cell[..., 0] - spare[..., 2], spare[..., 0] - cell[..., 2]))
    gap_y = np.maximum(0, np.maximum(cell[..., 1] - spare[..., 3], spare[..., 1] - cell[..., 3]))
    distance = (gap_x + gap_y) / netlist.design.units
    nearest = distance.min(axis=1)
    close = [f"{spares[i]} {nearest[i]:.1f} um from {cone_names[int(np.argmin(distance[i]))]}"
             for i in np.argsort(nearest) if nearest[i] < clearance_um]
    closest = int(np.argmin(nearest))
    report.item("cone", not close, f"{detail}, nearest spare {spares[closest]} {nearest[closest]:.1f} um from "
                f"{cone_names[int(np.argmin(distance[closest]))]} (clearance {clearance_um:g} um)", close)


# =============================================================================
# Main
# =============================================================================

def parse_mix(text):
    mix = Counter()
    try:
        for item in re.split(r"[,\s]+", text.strip()):
            master, count = item.split("=")
            mix[master] += int(count)
        return mix
    except ValueError:
        raise argparse.ArgumentTypeError(f"mix '{text}' is not MASTER=COUNT,...")


def main():
    parser = argparse.ArgumentParser(description="Spare cell sets of a placed or routed DEF against their targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--mix", type=parse_mix, required=True, help="cells of one set, MASTER=COUNT,...")
    parser.add_argument("--sets", type=int, help="complete sets expected")
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--reach-um", type=float, default=200.0)
    parser.add_argument("--extent-um", type=float, default=25.0)
    parser.add_argument("--reset-room", type=int, default=1)
    parser.add_argument("--cone-clearance-um", type=float, default=20.0)
    parser.add_argument("--report", help="table of the spare nets' loads")
    parser.add_argument("--used", type=lambda text: [int(item) for item in text.split(",")], default=[],
                        help="sets that a metal-only fix has used, N,N")
    parser.add_argument("--before-tree", action="store_true",
                        help="a placed design: the clock gates still hang on the clock's root net")
    parser.add_argument("--gate-apart", action="store_true",
                        help="each set's clock gate beside an ungated sink of core_clk, away from its set")
    parser.add_argument("--gate-sink-um", type=float, default=25.0)
    parser.add_argument("--gate-drive-um", type=float, default=200.0, help="longest span a gate drives itself")
    parser.add_argument("--gate-segment-um", type=float, default=800.0, help="longest span a buffer drives")
    args = parser.parse_args()

    report, errors = Report(), []
    try:
        macros, sites = read_lefs(args.lefs, errors)
        design = read_def(args.def_file, errors)
    except (OSError, UnicodeDecodeError) as error:
        report.item("inputs", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    netlist = Netlist(design, macros, errors)
    report.item("inputs", not errors, f"{len(design.cells)} cells, {len(design.nets)} nets, {len(design.rows)} rows "
                f"in {args.def_file}", errors)
    if not design.units or not design.cells:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    sets, complete = check_sets(netlist, args.mix, args.sets, report)
    check_share(netlist, args.min_pct, args.max_pct, report)
    if args.used:
        used_inventory(netlist, sets, args.used, report)
        sets = {number: names for number, names in sets.items() if number not in args.used}
        complete = {number: names for number, names in complete.items() if number not in args.used}
    if args.gate_apart:
        bodies = {number: [name for name in names if role_of(name) != "clock_gate"] for number, names in sets.items()}
        placed = {number: bodies[number] for number in complete}
        check_reach(netlist, sites, placed, args.reach_um, report, recorded=bool(args.used))
        check_extent(netlist, placed, args.extent_um, report, which="every cell but the clock gate")
    else:
        check_reach(netlist, sites, complete, args.reach_um, report, recorded=bool(args.used))
        check_extent(netlist, complete, args.extent_um, report)
    check_fanout(netlist, sets, args.reset_room, args.before_tree, report, args.report)
    check_connections(netlist, sets, report, args.gate_apart, args.before_tree)
    if args.gate_apart:
        check_gates_apart(netlist, sets, bodies, args.gate_sink_um, args.gate_drive_um, args.gate_segment_um,
                          args.before_tree, report)
    check_cone(netlist, args.cone_clearance_um, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
