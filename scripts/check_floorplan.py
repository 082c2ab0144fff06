#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 2.0
GROWTH = 1.15
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
HALO_UM = 20.0
GAP_UM = 40.0
CHANNEL_UM = 60.0
CORRIDOR_UM = 80.0
FLUSH_UM = 1.0
SPILL_UM = 30.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

MACRO_MASTERS = {
    "u_bank": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_result": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "u_coeff": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}
NORTH_ROW = ["u_bank0", "u_bank1", "u_coeff0"]

EDGES = {
    "west": ["west_*", "scan_in*"],
    "east": ["east_*", "scan_out*"],
    "north": ["s_axi_*", "irq_done"],
    "south": ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "test_mode"],
}

CORE_CHAINS = 7
AXI_CHAIN = 7
FIRST_STAGE_NAME = re.compile(r"(^|[./])stages(_reg)?(\[0\]|_0_)")


# =============================================================================
# Readers
# =============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            pin_y = []
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    for rect in re.findall(r"RECT\s+([-\d. ]+);", pin_body):
                        values = [float(v) for v in rect.split()]
                        pin_y += [values[1], values[3]]
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "pin_y": (min(pin_y), max(pin_y)) if pin_y else None,
            }
    return masters


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count_x) * float(step_x) / units,
                     y0 + int(count_y) * max(float(step_y), 0) / units))
    design["rows"] = rows

    components = {}
    for entry in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    blockages = []
    blockage_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockage_text:
        for entry in blockage_text.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append([float(v) / units for v in rect])
    design["blockages"] = blockages

    nets = {}
    for entry in def_section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# =============================================================================
# Report
# =============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# =============================================================================
# Geometry
# =============================================================================

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, masters):
    # Signal pins of the SRAMs lie along the master's south edge
    highest_pin = masters[component["master"]]["pin_y"][1]
    south = highest_pin < masters[component["master"]]["size"][1] / 2
    flipped = component["orient"] in ("FS", "S")
    return "south" if south != flipped else "north"


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0.01 and min(a[3], b[3]) - max(a[1], b[1]) > 0.01


def covered(strip, rects):
    # Area of the strip covered by the union of rectangles, by a sweep in x
    xs = sorted({strip[0], strip[2]} | {min(max(r[i], strip[0]), strip[2]) for r in rects for i in (0, 2)})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(r[1], strip[1]), min(r[3], strip[3])) for r in rects
                       if r[0] <= left and r[2] >= right and min(r[3], strip[3]) > max(r[1], strip[1]))
        length, top = 0.0, strip[1]
        for low, high in spans:
            if high > top:
                length += high - max(low, top)
                top = high
        area += (right - left) * length
    return area / ((strip[2] - strip[0]) * (strip[3] - strip[1]))


# =============================================================================
# Scan chains
# =============================================================================

def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master) is not None


def net_drivers(design, masters):
    drivers = {}
    pin_of_net = {}
    for pin, data in design["pins"].items():
        pin_of_net.setdefault(data["net"], []).append(pin)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            component = design["components"].get(inst)
            if component and masters.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def pin_nets(design):
    nets_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            nets_of[(inst, pin)] = net
    return nets_of


def trace_back(net, drivers, design, nets_of, through):
    # Follow a net back through the cells that 'through' accepts
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return driver
        master = design["components"][inst]["master"]
        step = through(master)
        if step is None:
            return driver
        net = nets_of.get((inst, step))
        if net is None:
            return driver
    return None


def check_scan(design, masters, report, allow_unstitched):
    components = design["components"]
    flops = sorted(name for name, c in components.items() if is_flop(c["master"]))
    plain = [name for name in flops if not components[name]["master"].startswith("sg13g2_sdf")]
    report.item("scan flops", bool(flops) and not plain,
                f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", first plain one {plain[0]}" if plain else ""))

    drivers = net_drivers(design, masters)
    nets_of = pin_nets(design)

    def clock_step(master):
        pins = masters[master]["pins"]
        if "GCLK" in pins or is_buffer(master):
            return "CLK" if "CLK" in pins else "A"
        return None

    def data_step(master):
        return "A" if is_buffer(master) else None

    def clock_of(flop):
        source = trace_back(nets_of.get((flop, "CLK")), drivers, design, nets_of, clock_step)
        return source[1] if source and source[0] == "PIN" else None

    scan_flops = [name for name in flops if name not in plain]
    unstitched = [name for name in scan_flops
                  if nets_of.get((name, "SCD")) is not None
                  and nets_of.get((name, "SCD")) == nets_of.get((name, "Q"))]
    if allow_unstitched and len(unstitched) == len(scan_flops):
        report.item("scan chains", True, "not stitched yet, each flop holds its own Q in shift")
        return

    seen = set()
    problems = []
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        expected_clock = "axi_clk" if chain == AXI_CHAIN else "core_clk"
        out_pin = f"scan_out[{chain}]"
        if out_pin not in design["pins"]:
            problems.append(f"{out_pin} missing")
            continue
        source = trace_back(design["pins"][out_pin]["net"], drivers, design, nets_of, data_step)
        if source is None or source[0] == "PIN" or not is_flop(components[source[0]]["master"]):
            problems.append(f"{out_pin} is not driven by a scan flop")
            continue
        last = source[0]
        if FIRST_STAGE_NAME.search(last):
            problems.append(f"chain {chain} ends on synchronizer stage {last}")
        count = 0
        flop = last
        while True:
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            count += 1
            if clock_of(flop) != expected_clock:
                problems.append(f"chain {chain} holds {flop} on {clock_of(flop)}")
            source = trace_back(nets_of.get((flop, "SCD")), drivers, design, nets_of, data_step)
            if source is None:
                problems.append(f"chain {chain} breaks at {flop}")
                break
            if source[0] == "PIN":
                if source[1] != f"scan_in[{chain}]":
                    problems.append(f"chain {chain} starts at {source[1]}")
                break
            flop = source[0]
        lengths.append(count)

    missing = [name for name in scan_flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    detail = f"{len(lengths)} chains of {', '.join(str(n) for n in lengths)} flops"
    report.item("scan chains", not problems, detail + ("; " + "; ".join(problems[:4]) if problems else ""))


# =============================================================================
# Floorplan items
# =============================================================================

def check_floorplan(design, masters, settings, report):
    components = design["components"]
    # The core is the extent of the rows and the macros, which stand flush
    # with its edges where the rows are cut back
    extent = list(design["rows"])
    for component in components.values():
        if masters.get(component["master"], {}).get("class") == "BLOCK" and component["placed"]:
            extent.append(box_of(component, masters))
    core = (min(r[0] for r in extent), min(r[1] for r in extent),
            max(r[2] for r in extent), max(r[3] for r in extent))
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline, frozen at 2:1 with the long side east-west
    die_width, die_height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    ratio = die_width / die_height
    frozen = [float(v) for v in settings.get("DIE_AREA", "").split()] if settings.get("DIE_AREA") else []
    report.item("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE and die_width > die_height
                and frozen == design["die"],
                f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1, long side east-west, "
                f"frozen die {' '.join(f'{v:g}' for v in frozen) or 'not set'}")

    # Placement
    unplaced = [name for name, c in components.items() if not c["placed"]]
    report.item("placement", not unplaced,
                f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
    core_area = core_width * core_height
    placed_pct = 100.0 * (cell_area + macro_area) / core_area
    planned_pct = 100.0 * (cell_area * GROWTH + macro_area) / core_area
    # Placement has already added part of the tree-and-repair allowance, so
    # the target band must lie between the placed figure and the figure with
    # the whole allowance on top
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE, UTILIZATION_PCT + UTILIZATION_TOLERANCE
    report.item("utilization", placed_pct <= high and planned_pct >= low,
                f"placed {placed_pct:.1f} %, {planned_pct:.1f} % with x{GROWTH} for tree and repair, "
                f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # Macros by role
    roles = {}
    strangers = []
    for name, component in components.items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        match = re.match(r"((u_bank|u_coeff)\d|u_result)[./]", name)
        if not match or MACRO_MASTERS[match.group(2) or match.group(1)] != component["master"]:
            strangers.append(name)
            continue
        roles[match.group(1)] = component
    expected = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_result", "u_coeff0", "u_coeff1"]
    missing = [role for role in expected if role not in roles]
    report.item("macros", not missing and not strangers,
                f"{len(roles)} of 7 found" + (f", missing {missing}" if missing else "")
                + (f", unknown {strangers}" if strangers else ""))
    if missing:
        return core
    boxes = {role: box_of(c, masters) for role, c in roles.items()}
    edges = {role: pin_edge(c, masters) for role, c in roles.items()}

    rows_arrangement = abs(boxes["u_coeff1"][1] - core[1]) <= FLUSH_UM
    arrangement = "two rows" if rows_arrangement else "east band"
    south_row = ["u_bank2", "u_bank3"] + (["u_coeff1"] if rows_arrangement else [])

    # Orientation and pin edges
    wanted = {role: "N" for role in NORTH_ROW}
    wanted.update({role: "FS" for role in south_row})
    wanted["u_result"] = "FS" if rows_arrangement else "N"
    if not rows_arrangement:
        wanted["u_coeff1"] = "FS"
    wrong = [f"{role} {roles[role]['orient']}" for role in expected if roles[role]["orient"] != wanted[role]]
    report.item("macro orientation", not wrong,
                f"{arrangement}: " + (", ".join(wrong) if wrong else "R0 north row, MX south row, "
                                      f"u_result {'MX' if wanted['u_result'] == 'FS' else 'R0'}"))

    middle = (core[1] + core[3]) / 2
    facing = []
    for role in NORTH_ROW + south_row:
        box = boxes[role]
        toward = "south" if (box[1] + box[3]) / 2 > middle else "north"
        if edges[role] != toward:
            facing.append(role)
    for role, box in boxes.items():
        front = (box[0], box[1] - HALO_UM, box[2], box[1]) if edges[role] == "south" \
            else (box[0], box[3], box[2], box[3] + HALO_UM)
        inside = front[1] >= core[1] - 0.01 and front[3] <= core[3] + 0.01
        if not inside or any(overlap(front, other) for name, other in boxes.items() if name != role):
            facing.append(role)
    report.item("macro pin edges", not facing,
                "every pin edge faces open core, rows face the middle"
                + (f"; not so for {sorted(set(facing))}" if facing else ""))

    # Rows and spacing
    problems = []
    for role in NORTH_ROW:
        if abs(boxes[role][3] - core[3]) > FLUSH_UM:
            problems.append(f"{role} off the north edge")
    for role in south_row:
        if abs(boxes[role][1] - core[1]) > FLUSH_UM:
            problems.append(f"{role} off the south edge")
    order = [boxes[r][0] for r in NORTH_ROW]
    if order != sorted(order) or boxes["u_bank2"][0] > boxes["u_bank3"][0]:
        problems.append("row order")
    gap = boxes["u_coeff0"][0] - boxes["u_bank1"][2]
    if gap < GAP_UM - FLUSH_UM and rows_arrangement:
        problems.append(f"gap {gap:.1f} um")
    corridor = core[2] - boxes["u_result"][2]
    if corridor < CORRIDOR_UM - FLUSH_UM:
        problems.append(f"east corridor {corridor:.1f} um")
    if rows_arrangement:
        channel = boxes["u_result"][1] - boxes["u_coeff1"][3]
        if abs(channel - CHANNEL_UM) > FLUSH_UM:
            problems.append(f"channel {channel:.1f} um")
    else:
        if abs(boxes["u_coeff1"][1] - boxes["u_result"][3]) > FLUSH_UM:
            problems.append("u_coeff1 and u_result not back to back")
    report.item("macro places", not problems,
                f"gap {gap:.1f} um, east corridor {corridor:.1f} um"
                + (f"; {', '.join(problems)}" if problems else ""))

    # Keep-outs on the pin edges
    short = []
    for role, component in roles.items():
        box = boxes[role]
        strip = (box[0], box[1] - HALO_UM, box[2], box[1]) if edges[role] == "south" \
            else (box[0], box[3], box[2], box[3] + HALO_UM)
        rects = list(design["blockages"])
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            rects.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        if covered(strip, rects) < 0.99:
            short.append(role)
    report.item("keep-outs", not short,
                f"{HALO_UM:.0f} um on every pin edge" + (f"; missing at {short}" if short else ""))

    # Block pins by edge
    die = design["die"]
    wrong_side = []
    for name, pin in design["pins"].items():
        side = [edge for edge, patterns in EDGES.items()
                if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        if not side or pin["x"] is None:
            wrong_side.append(name)
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        if min(distance, key=distance.get) != side[0] or pin["layer"] not in SIGNAL_LAYERS:
            wrong_side.append(name)
    north_pins = [p["x"] for n, p in design["pins"].items() if n.startswith("s_axi_") or n == "irq_done"]
    south_pins = [design["pins"][n]["x"] for n in EDGES["south"] if n in design["pins"]]
    north_gap = (boxes["u_bank1"][2] - SPILL_UM, boxes["u_coeff0"][0] + SPILL_UM)
    south_gap = (boxes["u_bank3"][2] - SPILL_UM,
                 (boxes["u_coeff1"][0] if rows_arrangement else boxes["u_bank3"][2] + GAP_UM) + SPILL_UM)
    outside = [x for x in north_pins if not north_gap[0] <= x <= north_gap[1]]
    outside += [x for x in south_pins if not south_gap[0] <= x <= south_gap[1]]
    report.item("pin sides", not wrong_side and not outside,
                f"{len(design['pins'])} pins on their interface's edge, north and south in the gap"
                + (f"; wrong {sorted(wrong_side)[:5]}" if wrong_side else "")
                + (f"; {len(outside)} outside the gap" if outside else ""))
    return core


def check_settings(settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    pin_layers = (settings.get("PIN_LAYER_EAST_WEST", "") + " "
                  + settings.get("PIN_LAYER_NORTH_SOUTH", "")).split()
    ok = (low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
          and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
          and all(layer in SIGNAL_LAYERS for layer in pin_layers))
    report.item("routing layers", ok,
                f"signals {low or '?'} to {high or '?'}, pins on {' '.join(pin_layers) or '?'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="accept scan flops that are not on chains yet (floorplan DEF)")
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    masters = read_lef([lef / "sg13g2_stdcell.lef"] + [lef / f"{m}.lef" for m in MACRO_MASTERS.values()])
    report = Report()
    try:
        design = read_def(args.def_file)
        settings = read_config(args.config)
    except (OSError, AttributeError) as error:
        report.item("inputs", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    check_settings(settings, report)
    check_floorplan(design, masters, settings, report)
    check_scan(design, masters, report, args.allow_unstitched)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
