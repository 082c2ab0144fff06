#!/usr/bin/env python3
# =============================================================================
# macro_power.py : SRAM clock power from exact access states
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from power_groups import READ_TAGS, DataError, fail, read_activity, read_liberty, read_power

CLOCK_PIN = "A_CLK"
STATE_PINS = ("A_MEN", "A_WEN", "A_REN")
RELATIONS = ("not-write", "enable-and-not-write")

# Allowed slack of the pin relations, in cycles of the window
RELATION_SLACK_CYCLES = 2.0


# -----------------------------------------------------------------------------
# Liberty internal power
# -----------------------------------------------------------------------------

def pin_names(arguments):
    # The Liberty reader splits a range such as A_DIN[47:0] at its colon
    names = []
    for token in arguments:
        if token == ":" or (names and names[-1].endswith(":")):
            if not names:
                fail(f"unreadable pin name {arguments}")
            names[-1] += token
        else:
            names.append(token)
    return names


def bit_names(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def scalar(table, where):
    numbers = table.attributes.get("values")
    if not numbers or len(numbers) != 1:
        fail(f"{where}: internal power is not scalar")
    try:
        return float(numbers[0])
    except ValueError:
        fail(f"{where}: unreadable internal power {numbers[0]!r}")


def power_groups_of(group, where):
    entries = []
    for power in group.children("internal_power"):
        edges = []
        for edge in ("rise_power", "fall_power"):
            tables = power.children(edge)
            if len(tables) > 1:
                fail(f"{where}: more than one {edge}")
            edges.append(scalar(tables[0], where) if tables else 0.0)
        when = " ".join(power.attributes.get("when", "").split())
        entries.append((when, edges[0], edges[1]))
    return entries


class Macro:
    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs


def read_macro(path):
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    name = cell.arguments[0]

    # Pins and bus bits
    inputs = {}
    outputs = {}
    members = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        members += [(pin, bus) for pin in bus.children("pin")]
        if bus.children("internal_power"):
            fail(f"{path}: bus {bus.arguments[0]} carries internal power of its own")
    for pin, bus in members:
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if direction not in ("input", "output"):
            fail(f"{path}: pin {pin.arguments} has direction {direction!r}")
        for argument in pin_names(pin.arguments):
            entries = power_groups_of(pin, f"{path}: {name}/{argument}")
            for bit in bit_names(argument):
                target = inputs if direction == "input" else outputs
                target.setdefault(bit, []).extend(entries)

    if CLOCK_PIN not in inputs or not inputs[CLOCK_PIN]:
        fail(f"{path}: {name} has no {CLOCK_PIN} internal power")
    for bit, entries in outputs.items():
        if any(rise or fall for _, rise, fall in entries):
            fail(f"{path}: output {bit} has internal power, which this check does not model")
    return Macro(name, inputs, outputs)


# -----------------------------------------------------------------------------
# When expressions
# -----------------------------------------------------------------------------

WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*(?:\[\d+\])?)|([!&|()*+^']|[01]))")


def parse_when(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            fail(f"unreadable when expression {text!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, differ())
        return node

    def differ():
        node = negated()
        while peek() == "^":
            take()
            node = ("xor", node, negated())
        return node

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                fail(f"unbalanced when expression {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])?", token):
            fail(f"unreadable when expression {text!r}")
        return ("pin", token)

    tree = either()
    if index != len(tokens):
        fail(f"unreadable when expression {text!r}")
    return tree


def probability(tree, duty):
    kind = tree[0]
    if kind == "constant":
        return 1.0 if tree[1] else 0.0
    if kind == "pin":
        return duty(tree[1])
    if kind == "not":
        return 1.0 - probability(tree[1], duty)
    left, right = probability(tree[1], duty), probability(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


def holds(tree, state):
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "pin":
        if tree[1] not in state:
            fail(f"when expression of {CLOCK_PIN} uses {tree[1]}, which is no state pin")
        return state[tree[1]]
    if kind == "not":
        return not holds(tree[1], state)
    left, right = holds(tree[1], state), holds(tree[2], state)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def activity_of(activity, key):
    if key not in activity:
        fail(f"activity: no entry for {key}")
    return activity[key]


def tag_duty(activity, register):
    pattern = re.compile(re.escape(register) + r"\$[^.]*\.Q")
    found = [key for key in activity if pattern.fullmatch(key)]
    if len(found) != 1:
        fail(f"activity: read register {register} matches {len(found)} flop outputs")
    return activity[found[0]][1]


def check_closing_loop(path):
    # The sign-off file ends in the loop that applies it, so its absence means a cut file
    lines = path.read_text().splitlines()
    if not any(line.startswith("foreach ") for line in lines):
        fail(f"{path}: no closing foreach loop, the file looks truncated")


# -----------------------------------------------------------------------------
# Per macro figures
# -----------------------------------------------------------------------------

def state_fractions(enabled, reads, wen_high, relation, slack, where):
    writes = enabled - reads
    idle_write = wen_high - writes
    idle = 1.0 - enabled - idle_write
    for label, value in (("writes", writes), ("idle A_WEN-high cycles", idle_write), ("idle cycles", idle)):
        if value < -slack:
            fail(f"{where}: {label} come out negative ({value:.6f} of the window)")
    writes, idle_write, idle = max(writes, 0.0), max(idle_write, 0.0), max(idle, 0.0)
    idle_read = relation == "not-write"

    # (A_MEN, A_WEN, A_REN)
    return {(True, True, False): writes,
            (True, False, True): reads,
            (False, True, False): idle_write,
            (False, False, idle_read): idle}


def study_macro(instance, macro, activity, relation, cycles):
    def duty(pin):
        return activity_of(activity, f"{instance}.{pin}")[1]

    slack = RELATION_SLACK_CYCLES / cycles

    # Pin relations
    enabled, wen_high, ren_high = (duty(pin) for pin in STATE_PINS)
    if instance not in READ_TAGS:
        fail(f"macro {instance} has no read register")
    reads = tag_duty(activity, READ_TAGS[instance])
    expected = 1.0 - wen_high if relation == "not-write" else reads
    if abs(ren_high - expected) > slack:
        fail(f"{instance}: A_REN duty {ren_high:.6f} does not follow {relation} (expected {expected:.6f})")
    fractions = state_fractions(enabled, reads, wen_high, relation, slack, instance)

    # Internal power, duty products
    clock_model = 0.0
    other_model = 0.0
    exact = 0.0
    for pin, entries in macro.inputs.items():
        rate = None
        for when, rise, fall in entries:
            energy = 0.5 * (rise + fall) * 1e-12
            if energy == 0.0:
                continue
            if rate is None:
                rate = activity_of(activity, f"{instance}.{pin}")[0]
            tree = parse_when(when) if when else ("constant", True)
            power = energy * probability(tree, duty) * rate
            if pin == CLOCK_PIN:
                clock_model += power
                exact += energy * rate * sum(fraction for state, fraction in fractions.items()
                                             if holds(tree, dict(zip(STATE_PINS, state))))
            else:
                other_model += power

    return {"macro": instance, "enabled": enabled * cycles, "reads": reads * cycles,
            "writes": (enabled - reads) * cycles, "wen_high": wen_high * cycles,
            "idle_wen_high": fractions[(False, True, False)] * cycles,
            "model": clock_model, "exact": exact, "other": other_model}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(headers, rows):
    text = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def milli(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="SRAM clock power from exact access states")
    parser.add_argument("--power", type=Path, required=True,
                        help="sign-off power folder with instances.tsv and macro*.lib")
    parser.add_argument("--activity", type=Path, required=True, help="sign-off activity file")
    parser.add_argument("--a-ren", choices=RELATIONS, required=True, help="wrapper relation of A_REN")
    parser.add_argument("--window", type=float, default=161142.0, help="activity window in ns")
    parser.add_argument("--period", type=float, default=6.668, help="simulated core clock period in ns")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--max-mw", type=float, help="goal on the corrected block total")
    parser.add_argument("--reference", type=Path,
                        help="this script's output for an earlier release, whose corrected total bounds this one")
    parser.add_argument("--max-rise-uw", type=float, default=10.0,
                        help="allowed rise of the corrected total over the reference")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="allowed relative miss of the reproduced sign-off internal power")
    arguments = parser.parse_args()

    instances_path = arguments.power / "instances.tsv"
    macro_paths = sorted(arguments.power.glob("macro*.lib"))
    for path in [instances_path, arguments.activity]:
        if not path.is_file():
            sys.exit(f"macro power: missing input {path}")
    if not macro_paths:
        sys.exit(f"macro power: no macro Liberty in {arguments.power}")

    try:
        # Inputs
        macros = {}
        for path in macro_paths:
            macro = read_macro(path)
            if macro.name in macros:
                fail(f"{path}: cell {macro.name} is defined twice")
            macros[macro.name] = macro
        power = read_power(instances_path)
        check_closing_loop(arguments.activity)
        activity = read_activity(arguments.activity)

        # A_MEN equals enable only while scan is off
        scan_rate, scan_duty = activity_of(activity, arguments.scan_port)
        if scan_rate != 0.0 or scan_duty != 0.0:
            fail(f"{arguments.scan_port} is active in the window, so A_MEN is not the enable")

        placed = sorted(name for name, record in power.items() if record["cell"] in macros)
        if placed != sorted(READ_TAGS):
            fail(f"macro instances {placed} differ from the expected {sorted(READ_TAGS)}")

        # Cycles of the window, which need not end on a clock edge
        cycles = arguments.window / arguments.period
        rows = []
        for instance in placed:
            edges = arguments.window * 1e-9 * activity_of(activity, f"{instance}.{CLOCK_PIN}")[0] / 2.0
            if abs(edges - cycles) > 1.0:
                fail(f"{instance}: {edges:.1f} clock edges in the window, but window and period give {cycles:.1f}")
            row = study_macro(instance, macros[power[instance]["cell"]], activity, arguments.a_ren, cycles)
            row.update({"signoff_internal": power[instance]["internal"], "signoff_total": power[instance]["total"],
                        "cycles": cycles})
            rows.append(row)
    except DataError as error:
        sys.exit(f"macro power: {error}")
    except OSError as error:
        sys.exit(f"macro power: {error}")

    # Reproduction of the sign-off
    misses = []
    for row in rows:
        row["signoff_clock"] = row["signoff_internal"] - row["other"]
        row["miss"] = row["signoff_clock"] - row["model"]
        if abs(row["miss"]) > arguments.tolerance * row["signoff_internal"]:
            misses.append(row["macro"])

    block = sum(record["total"] for record in power.values())
    delta = sum(row["exact"] - row["model"] for row in rows)
    signoff_macros = sum(row["signoff_total"] for row in rows)

    print(f"SRAM clock power, A_REN as {arguments.a_ren}")
    print(f"Power {arguments.power}, activity {arguments.activity}, "
          f"window {arguments.window:.0f} ns of {cycles:.1f} core cycles of {arguments.period} ns\n")

    print("Access states in cycles of the window.\n")
    print(table(["Macro", "Enabled", "Reads", "Writes", "A_WEN high", "Idle A_WEN high"],
                [[row["macro"], f"{row['enabled']:.1f}", f"{row['reads']:.1f}", f"{row['writes']:.1f}",
                  f"{row['wen_high']:.1f}", f"{row['idle_wen_high']:.1f}"] for row in rows]) + "\n")

    print("The duty-product model is checked against the sign-off internal power less the other pins.\n")
    print(table(["Macro", "Internal mW", "Other pins mW", "A_CLK mW", "Model mW", "Miss uW", "Miss %"],
                [[row["macro"], milli(row["signoff_internal"]), milli(row["other"]), milli(row["signoff_clock"]),
                  milli(row["model"]), f"{row['miss'] * 1e6:.4f}", f"{100 * row['miss'] / row['signoff_clock']:.3f}"]
                 for row in rows]) + "\n")

    print("A_CLK power from the duty product (a) and the exact states (b), with corrected macro totals.\n")
    body = [[row["macro"], milli(row["model"]), milli(row["exact"]), milli(row["exact"] - row["model"]),
             milli(row["signoff_total"]), milli(row["signoff_total"] + row["exact"] - row["model"])]
            for row in rows]
    body.append(["total", milli(sum(row["model"] for row in rows)), milli(sum(row["exact"] for row in rows)),
                 milli(delta), milli(signoff_macros), milli(signoff_macros + delta)])
    print(table(["Macro", "(a) mW", "(b) mW", "(b)-(a) mW", "Sign-off mW", "Corrected mW"], body) + "\n")

    print(f"Block total: sign-off {milli(block)} mW, corrected {milli(block + delta)} mW")

    if misses:
        sys.exit(f"macro power: duty-product model misses the sign-off by more than "
                 f"{100 * arguments.tolerance:.1f} % for {', '.join(misses)}")
    if arguments.reference is not None:
        try:
            found = re.findall(r"^Block total: sign-off ([0-9.]+) mW, corrected ([0-9.]+) mW$",
                               arguments.reference.read_text(), re.M)
        except OSError as error:
            sys.exit(f"macro power: {error}")
        if len(found) != 1:
            sys.exit(f"macro power: {arguments.reference} holds {len(found)} block totals, not one")
        reference = float(found[0][1])
        rise = 1e3 * (1e3 * (block + delta) - reference)
        print(f"Against {arguments.reference}: corrected {reference:.3f} mW there, a rise of {rise:.1f} uW "
              f"(at most {arguments.max_rise_uw:g} uW)")
        if rise > arguments.max_rise_uw:
            sys.exit(f"macro power: corrected total rises {rise:.1f} uW over {arguments.reference}, more than "
                     f"{arguments.max_rise_uw:g} uW")
    if arguments.max_mw is not None and 1e3 * (block + delta) > arguments.max_mw:
        sys.exit(f"macro power: corrected block total {milli(block + delta)} mW is over the goal of "
                 f"{arguments.max_mw} mW")


if __name__ == "__main__":
    main()
