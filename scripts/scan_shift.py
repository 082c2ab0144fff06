#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift simulation
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

CHAINS = 8
EXTRA_CYCLES = 20
TESTBENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"

# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    children: list = field(default_factory=list)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1].attributes[token] = value
            index = end
            continue
        if following == "(":
            end = tokens.index(")", index + 2)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
            continue
        index += 1

    library = root.groups("library")[0]
    return {cell.args[0]: cell for cell in library.groups("cell") if cell.args}


def cell_pins(cell):
    return {pin.args[0]: pin.attributes for pin in cell.groups("pin")}


def verilog_expression(text):
    """Liberty function in Verilog. XOR must stand in its own brackets, as in
    every function of the kit, since it binds tighter than AND in Liberty."""
    expression = re.sub(r"([A-Za-z_]\w*)\s*'", r"~\1", text.strip())
    if "'" in expression or re.search(r"[\w)]\s+[\w(!]", expression) or \
            ("^" in expression and re.search(r"[*&+|]", expression)):
        raise ValueError(f"Liberty function '{text}' is not supported")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    return expression.translate(str.maketrans({"!": "~", "*": "&", "+": "|"}))


def single_pin(text):
    """Pin and active level of a one-pin condition such as RESET_B'."""
    match = re.fullmatch(r"\s*(!)?\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*(')?\s*", text)
    if not match:
        raise ValueError(f"condition '{text}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), 0 if inverted else 1


def pin_role(cell, role):
    for name, attributes in cell_pins(cell).items():
        if attributes.get("nextstate_type") == role:
            return name
    return None


def cell_kind(cell):
    """buffer, inverter, scan flop or None, as the chain trace needs."""
    pins = cell_pins(cell)
    if cell.groups("ff") and pin_role(cell, "scan_in"):
        return "scan_flop"
    if cell.groups("ff") or cell.groups("latch") or cell.groups("statetable"):
        return None
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "three_state" in pins[outputs[0]]:
        return None
    function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# =============================================================================
# Cell models
# =============================================================================

def asynchronous_lines(group):
    """Clear and preset of a flop or latch, pessimistic where a pin is unknown."""
    variable = group.args[0]
    asynchronous = []
    for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if attribute in group.attributes:
            pin, level = single_pin(group.attributes[attribute])
            asynchronous.append((pin, level, value))

    events = []
    for pin, level, _ in asynchronous:
        events.append(f"{'posedge' if level else 'negedge'} {pin}")

    lines = []
    for pin, level, value in asynchronous:
        keyword = "if" if not lines else "else if"
        lines.append(f"    {keyword} ({pin} === 1'b{level}) {variable} <= {value};")
        lines.append(f"    else if ({pin} !== 1'b{1 - level}) {variable} <= 1'bx;")
    return variable, events, lines


def cell_model(name, cell):
    pins = cell_pins(cell)
    ports = list(pins)
    body = []
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction in ("input", "output", "inout"):
            body.append(f"  {direction} {pin};")

    for group in cell.groups("ff"):
        variable, events, lines = asynchronous_lines(group)
        clock, level = single_pin(group.attributes["clocked_on"])
        events.insert(0, f"{'posedge' if level else 'negedge'} {clock}")
        next_state = verilog_expression(group.attributes["next_state"])
        keyword = "else " if lines else ""
        body += [f"  reg {variable};", f"  wire {group.args[1]} = ~{variable};",
                 f"  always @({' or '.join(events)})"] + lines + \
                [f"    {keyword}{variable} <= {next_state};"]

    for group in cell.groups("latch"):
        variable, _, lines = asynchronous_lines(group)
        enable = verilog_expression(group.attributes["enable"])
        data = verilog_expression(group.attributes["data_in"])
        keyword = "else " if lines else ""
        body += [f"  reg {variable};", f"  wire {group.args[1]} = ~{variable};",
                 "  always @*"] + lines + [f"    {keyword}if ({enable}) {variable} <= {data};"]

    for pin, attributes in pins.items():
        if attributes.get("direction") != "output" or "function" not in attributes:
            continue
        value = verilog_expression(attributes["function"])
        if "three_state" in attributes:
            value = f"({verilog_expression(attributes['three_state'])}) ? 1'bz : {value}"
        body.append(f"  assign {pin} = {value};")

    return "\n".join([f"module {name} ({', '.join(ports)});"] + body + ["endmodule", ""])


def write_models(liberty, cells, path):
    text = ["`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        text.append(cell_model(name, liberty[name]))
    Path(path).write_text("\n".join(text))


# =============================================================================
# Netlist
# =============================================================================

NETLIST_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict      # pin -> list of net bits
    spans: dict     # pin -> (start, end) of the connection in the text


@dataclass
class Netlist:
    path: Path
    text: str
    ports: dict     # bit -> direction
    instances: list
    aliases: dict


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
    tokens = [(match.group(), match.start(), match.end()) for match in NETLIST_TOKEN.finditer(text)]

    ranges = {}
    ports = {}
    instances = []
    aliases = {}
    index = 0

    def bits(name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in ranges:
            return bits(name, ranges[name])
        return [name]

    def expression(position):
        """Net bits of one connection expression, and the next position."""
        token = tokens[position][0]
        if token == "{":
            result = []
            position += 1
            while tokens[position][0] != "}":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                part, position = expression(position)
                result += part
            return result, position + 1
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [f"constant:{token}"] * width, position + 1
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position][0] == "[":
            high = int(tokens[position + 1][0])
            if tokens[position + 2][0] == ":":
                low = int(tokens[position + 3][0])
                return bits(name, (high, low)), position + 5
            return [f"{name}[{high}]"], position + 3
        return bits(name), position

    def skip_statement(position):
        while tokens[position][0] != ";":
            position += 1
        return position + 1

    while index < len(tokens):
        token = tokens[index][0]
        if token in ("module", "endmodule"):
            index = skip_statement(index) if token == "module" else index + 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            index += 1
            select = None
            if tokens[index][0] == "[":
                select = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                index += 5
            while tokens[index][0] != ";":
                if tokens[index][0] != ",":
                    name = plain(tokens[index][0])
                    if select:
                        ranges[name] = select
                    if token in ("input", "output", "inout"):
                        for bit in bits(name, select):
                            ports[bit] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = expression(index + 1)
            right, index = expression(index + 1)
            for target, source in zip(left, right):
                aliases[target] = source
            index = skip_statement(index)
        else:
            cell = plain(token)
            index += 1
            if tokens[index][0] == "#":
                depth = 0
                index += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[index][0], 0)
                    index += 1
                    if depth == 0:
                        break
            name = plain(tokens[index][0])
            index += 2
            pins = {}
            spans = {}
            while tokens[index][0] != ")":
                if tokens[index][0] == ".":
                    pin = tokens[index + 1][0]
                    start = tokens[index + 2][2]
                    if tokens[index + 3][0] == ")":
                        pins[pin] = []
                        index += 4
                    else:
                        pins[pin], index = expression(index + 3)
                        index += 1
                    spans[pin] = (start, tokens[index - 1][1])
                else:
                    index += 1
            instances.append(Instance(cell, name, pins, spans))
            index = skip_statement(index)

    return Netlist(Path(path), text, ports, instances, aliases)


def canonical(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


# =============================================================================
# Chain trace
# =============================================================================

@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    end: str = ""
    inverted: bool = False
    clocks: set = field(default_factory=set)
    error: str = ""


def trace_chains(netlist, liberty):
    kinds = {name: cell_kind(cell) for name, cell in liberty.items()}
    pins_of = {name: cell_pins(cell) for name, cell in liberty.items()}

    sinks = {}
    drivers = {}
    for instance in netlist.instances:
        pins = pins_of.get(instance.cell, {})
        for pin, nets in instance.pins.items():
            direction = pins.get(pin, {}).get("direction")
            for net in nets:
                if direction == "input":
                    sinks.setdefault(canonical(netlist, net), []).append((instance, pin))
                elif direction == "output":
                    drivers[canonical(netlist, net)] = instance

    ports_on = {}
    for bit, direction in netlist.ports.items():
        if direction == "output":
            ports_on.setdefault(canonical(netlist, bit), []).append(bit)

    scan_in = {}
    for name, cell in liberty.items():
        if kinds[name] == "scan_flop":
            scan_in[name] = pin_role(cell, "scan_in")

    def successors(net, inverted):
        """Scan data pins and output ports that a net reaches through buffers."""
        found = []
        pending = [(canonical(netlist, net), inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in ports_on.get(net, []):
                found.append(("port", port, inverted))
            for instance, pin in sinks.get(net, []):
                kind = kinds.get(instance.cell)
                if kind == "scan_flop" and pin == scan_in[instance.cell]:
                    found.append(("flop", instance, inverted))
                elif kind in ("buffer", "inverter"):
                    for output, attributes in pins_of[instance.cell].items():
                        if attributes.get("direction") == "output":
                            for next_net in instance.pins.get(output, []):
                                pending.append((next_net, inverted ^ (kind == "inverter")))
        unique = {}
        for item in found:
            if item[0] == "flop" or item[1].startswith("scan_out["):
                unique.setdefault(id(item[1]) if item[0] == "flop" else item[1], item)
        return list(unique.values())

    def clock_root(instance):
        """Input port that clocks a flop, through buffers and clock gates."""
        pin = single_pin(liberty[instance.cell].groups("ff")[0].attributes["clocked_on"])[0]
        net = canonical(netlist, instance.pins[pin][0])
        for _ in range(64):
            if netlist.ports.get(net) == "input":
                return net
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            pins = pins_of.get(driver.cell, {})
            inputs = [name for name, attributes in pins.items()
                      if attributes.get("clock_gate_clock_pin") == "true"]
            if not inputs and kinds.get(driver.cell) in ("buffer", "inverter"):
                inputs = [name for name, attributes in pins.items()
                          if attributes.get("direction") == "input"]
            if not inputs:
                return f"{driver.name} ({driver.cell})"
            net = canonical(netlist, driver.pins[inputs[0]][0])
        return "a loop"

    def flop_outputs(instance):
        negated = liberty[instance.cell].groups("ff")[0].args[1]
        for pin, attributes in pins_of[instance.cell].items():
            if attributes.get("direction") == "output" and pin in instance.pins:
                for net in instance.pins[pin]:
                    yield net, attributes.get("function", "").strip() == negated

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        nets = [(f"scan_in[{index}]", False)]
        while True:
            found = []
            for net, inverted in nets:
                found += successors(net, inverted)
            if not found:
                last = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
                chain.error = f"ends at {last}, which reaches no scan input or scan_out"
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name
                                  for item in found[:4])
                chain.error = f"forks after {len(chain.flops)} flops into {names}"
                break
            kind, target, inverted = found[0]
            if kind == "port":
                chain.end = target
                chain.inverted = inverted
                if target != f"scan_out[{index}]":
                    chain.error = f"ends at {target}"
                break
            if id(target) in on_chain:
                chain.error = f"meets {target.name} a second time"
                break
            on_chain.add(id(target))
            chain.flops.append(target)
            chain.clocks.add(clock_root(target))
            nets = list(flop_outputs(target))
            nets = [(net, inverted ^ negated) for net, negated in nets]

    for chain in chains:
        if len(chain.clocks) > 1 and not chain.error:
            chain.error = f"mixes the clocks {', '.join(sorted(chain.clocks))}"

    orphans = [instance.name for instance in netlist.instances
               if kinds.get(instance.cell) == "scan_flop" and id(instance) not in on_chain]
    return chains, orphans


# =============================================================================
# Broken copies for the self-test
# =============================================================================

def replace_connection(text, instance, pin, value):
    start, end = instance.spans[pin]
    return text[:start] + value + text[end:]


def break_netlist(netlist, chains, kind, path):
    """Copy of the netlist with one chain damaged on purpose."""
    chain = max(chains, key=lambda item: len(item.flops))
    first, second = chain.flops[10], chain.flops[12]
    text = netlist.text
    edits = []
    if kind == "swap":
        edits = [(first, "SCD", text[slice(*second.spans["SCD"])]),
                 (second, "SCD", text[slice(*first.spans["SCD"])])]
        note = f"scan inputs of {first.name} and {second.name} swapped"
    elif kind == "cut":
        edits = [(first, "SCD", "scan_cut")]
        note = f"scan input of {first.name} cut"
    elif kind == "enable":
        edits = [(first, "SCE", "1'b0")]
        note = f"scan enable of {first.name} tied low"
    # Edit from the end of the text, so that earlier spans stay valid
    for instance, pin, value in sorted(edits, key=lambda item: -item[0].spans[item[1]][0]):
        text = replace_connection(text, instance, pin, value)
    if kind == "cut":
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_cut;\1", text, count=1)
    Path(path).write_text(text)
    return note


# =============================================================================
# Simulation
# =============================================================================

def simulate(arguments, netlist, chains, models, work):
    files = (work / "files.f").resolve()
    files.write_text("\n".join(str(Path(item).resolve()) for item in
                               [models, *arguments.models, netlist.path, TESTBENCH]) + "\n")
    cycles = max(len(chain.flops) for chain in chains) + EXTRA_CYCLES
    plusargs = [f"+cycles={cycles}", f"+period_ns={arguments.period_ns}"]
    plusargs += [f"+length{chain.index}={len(chain.flops)}" for chain in chains]
    invert = "".join("1" if chain.inverted else "0" for chain in reversed(chains))
    plusargs.append(f"+invert={invert}")

    command = shlex.split(arguments.simulator.format(top=TESTBENCH.stem, files=files)) + plusargs
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    log = work / "simulate.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text()


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate netlist and shift a pattern through them.")
    parser.add_argument("netlist", help="placed or routed gate netlist")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="*", default=[],
                        help="Verilog models of macros and of cells that Liberty leaves out")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top} and {files} to fill in")
    parser.add_argument("--work", default="build/scan", help="folder for models, lists and logs")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break", dest="damage", choices=("swap", "cut", "enable"),
                        help="check a copy with one chain damaged, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    liberty = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    chains, orphans = trace_chains(netlist, liberty)

    if arguments.damage:
        copy = work / f"broken_{arguments.damage}.v"
        note = break_netlist(netlist, chains, arguments.damage, copy)
        print(f"Damaged copy {copy}: {note}")
        netlist = read_netlist(copy)
        chains, orphans = trace_chains(netlist, liberty)

    print(f"Netlist {netlist.path}: {len(netlist.instances)} instances, "
          f"read and traced in {time.time() - start:.1f} s")

    # Cells that Liberty gives as a state table, such as the clock gate, need
    # a model from --models
    hand_written = set()
    for model in arguments.models:
        hand_written |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    used = {instance.cell for instance in netlist.instances}
    missing = sorted(cell for cell in used - hand_written
                     if cell not in liberty or liberty[cell].groups("statetable"))
    if missing:
        print(f"FAIL: no model for {', '.join(missing)}")
        return 1
    models = work / "cells.v"
    write_models(liberty, used - hand_written, models)

    failed = False
    for chain in chains:
        if chain.error:
            print(f"chain {chain.index}: {len(chain.flops)} flops traced, {chain.error}")
            failed = True
    if orphans:
        print(f"{len(orphans)} scan flops on no chain, such as {', '.join(orphans[:3])}")
        failed = True
    if any(not chain.flops for chain in chains):
        print("FAIL: a chain holds no flop")
        return 1

    status, log = simulate(arguments, netlist, chains, models, work)
    results = {int(match.group(1)): match.group(0)
               for match in re.finditer(r"^chain (\d+) .*$", log, re.M)}

    print(f"{'Chain':>5}  {'Flops':>5}  {'Clock':<10}  {'Inverted':>8}  Shift")
    for chain in chains:
        line = results.get(chain.index, "no result")
        shift = re.sub(r"^chain \d+\s+length\s+\d+\s+", "", line)
        verdict = "FAIL" if chain.error or "PASS" not in shift else "PASS"
        failed |= verdict == "FAIL"
        inverted = "yes" if chain.inverted else "no"
        clock = ", ".join(sorted(chain.clocks))
        print(f"{chain.index:>5}  {len(chain.flops):>5}  {clock:<10}  {inverted:>8}  {shift}")

    passed_line = re.search(r"^SCAN SHIFT PASS$", log, re.M)
    if status != 0 or not passed_line or len(results) != CHAINS:
        print(f"Simulator exit {status}, log {work / 'simulate.log'}")
        failed = True

    print(f"Scan shift {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
