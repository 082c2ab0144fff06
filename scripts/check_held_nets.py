#!/usr/bin/env python3
# =============================================================================
# check_held_nets.py : held nets' wiring between two DEFs
# =============================================================================

import argparse
import re
import sys
from collections import Counter, deque

LISTED = 40

TOKEN   = re.compile(r"\(|\)|;|[^\s();]+")
WIRING  = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
EAST    = re.compile(r"u_out\.east_")
SKEW    = re.compile(r"east_skew")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# =============================================================================
# LEF
# =============================================================================

def read_lefs(paths):
    """Pin directions of each macro, sequential macros, and the layers of vias."""
    pins = {}
    sequential = set()
    via_layers = {}
    cut_layers = set()
    for path in paths:
        macro = via = layer = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif key == "VIA" and macro is None and len(words) > 1:
                    via = words[1]
                    via_layers[via] = []
                elif key == "LAYER" and len(words) > 1:
                    if via is not None:
                        via_layers[via].append(words[1].rstrip(";"))
                    elif macro is None:
                        layer = words[1]
                elif key == "TYPE" and layer is not None and macro is None and via is None:
                    if words[1].rstrip(";") == "CUT":
                        cut_layers.add(layer)
                elif key == "CLASS" and macro is not None and pin is None and words[1] == "BLOCK":
                    sequential.add(macro)
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                    if pin == "CLK":
                        sequential.add(macro)
                elif key == "DIRECTION" and pin is not None:
                    pins[macro][pin] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro:
                        macro = None
                    elif via is not None and words[1] == via:
                        via = None
                    elif layer is not None and words[1] == layer:
                        layer = None
    if not pins:
        raise ValueError("no macro found in the LEF files")
    return pins, sequential, via_layers, cut_layers


# =============================================================================
# DEF
# =============================================================================

def sections(path):
    """Lines of the COMPONENTS, VIAS and NETS sections, by section."""
    found = {"COMPONENTS": [], "VIAS": [], "NETS": []}
    current = None
    with open(path) as text:
        for line in text:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None and head in found:
                current = head
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is not None:
                found[current].append(line)
    for name in ("COMPONENTS", "NETS"):
        if not found[name]:
            raise ValueError(f"{path} has no {name} section")
    return found


def entries(lines):
    """Statements of a section, each from its '-' to its ';'."""
    statement = []
    for line in lines:
        if not statement and not line.lstrip().startswith("-"):
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement:
        raise ValueError("a section ends inside a statement")


def def_via_layers(lines):
    layers = {}
    for statement in entries(lines):
        words = statement.split()
        name = words[1]
        found = []
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] == "LAYERS":
                found.extend(words[index + 2:index + 5])
            elif word == "RECT" and index > 0 and words[index - 1] == "+":
                found.append(words[index + 1])
        layers[name] = found
    return layers


def wiring(tokens, start, via_layers, cut_layers):
    """Shapes of a net's routing, as a multiset of hashable elements."""
    shapes = Counter()
    index = start
    layer = None
    last = None
    rule = ""

    def point(index):
        if tokens[index] != "(":
            raise ValueError(f"point expected at '{tokens[index]}'")
        x, y = tokens[index + 1], tokens[index + 2]
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        end = index + 3
        extension = None
        if tokens[end] != ")":
            extension = int(tokens[end])
            end += 1
        if tokens[end] != ")":
            raise ValueError("unclosed point")
        return (x, y), extension, end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            return shapes, index
        if token == "+":
            keyword = tokens[index + 1]
            if keyword not in WIRING:
                return shapes, index
            layer = tokens[index + 2]
            index += 3
            last = None
            rule = ""
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            index += 2
            last = None
            rule = ""
            continue
        if token in ("TAPER",):
            rule = token
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            rule = f"{token} {tokens[index + 1]}"
            index += 2
            continue
        if token == "(":
            here, extension, index = point(index)
            if last is not None:
                ends = sorted([(here, extension), (last[0:2], last[2])], key=lambda item: item[0])
                shapes[("segment", layer, ends[0][0], ends[0][1], ends[1][0], ends[1][1], rule)] += 1
            else:
                shapes[("point", layer, here, extension, rule)] += 1
            last = (here[0], here[1], extension)
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                raise ValueError("malformed RECT")
            offsets = [int(value) for value in tokens[index + 2:index + 6]]
            shapes[("rect", layer, last[0] + offsets[0], last[1] + offsets[1],
                    last[0] + offsets[2], last[1] + offsets[3], rule)] += 1
            index += 7
            continue
        if token == "VIRTUAL":
            here, extension, index = point(index + 1)
            last = (here[0], here[1], extension)
            continue
        # Anything else after a point is a via placed there
        if last is None:
            raise ValueError(f"via {token} without a point")
        shapes[("via", token, last[0], last[1], rule)] += 1
        for other in via_layers.get(token, []):
            if other != layer and other not in cut_layers:
                layer = other
                break
        index += 1
    raise ValueError("net statement without an end")


def read_def(path, via_layers, cut_layers):
    found = sections(path)
    vias = dict(via_layers)
    vias.update(def_via_layers(found["VIAS"]))
    components = {}
    for statement in entries(found["COMPONENTS"]):
        words = statement.split()
        components[words[1]] = words[2]
    nets = {}
    for statement in entries(found["NETS"]):
        tokens = TOKEN.findall(statement)
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] in WIRING) \
                and tokens[index] != ";":
            index += 1
        shapes = Counter()
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] == "+" and tokens[index + 1] in WIRING:
                more, index = wiring(tokens, index, vias, cut_layers)
                shapes.update(more)
            else:
                index += 1
        nets[name] = (connections, shapes)
    return components, nets, vias


# =============================================================================
# Held nets
# =============================================================================

def held_nets(components, nets, pins, sequential):
    net_of = {}
    port_net = None
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin == "east_ready":
                    port_net = name
            else:
                net_of[(inst, pin)] = name
    if port_net is None:
        raise ValueError("no net reaches the port east_ready")

    loads = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                loads.setdefault(name, []).append((inst, pin))

    # Forward cone through combinational cells
    cone = {port_net}
    seen = set()
    front = deque([port_net])
    while front:
        net = front.popleft()
        for inst, pin in loads.get(net, []):
            master = components.get(inst)
            if master is None or master not in pins:
                raise ValueError(f"component {inst} has no LEF macro")
            if pins[master].get(pin) != "INPUT" or inst in seen:
                continue
            seen.add(inst)
            if master in sequential:
                continue
            for other, direction in pins[master].items():
                if direction == "OUTPUT" and (inst, other) in net_of:
                    output = net_of[(inst, other)]
                    if output not in cone:
                        cone.add(output)
                        front.append(output)

    # Leaf clocks of the east port registers, skew buffers on both sides
    clocks = set()
    for inst, master in components.items():
        plain = unescape(inst)
        if EAST.match(plain) and (inst, "CLK") in net_of:
            clocks.add(net_of[(inst, "CLK")])
        elif SKEW.match(plain):
            for pin in pins.get(master, {}):
                if (inst, pin) in net_of:
                    clocks.add(net_of[(inst, pin)])
    if not clocks:
        raise ValueError("no leaf clock net reaches a register named u_out.east_*")
    return cone, clocks


def shape_layers(shapes, vias):
    """Layers that hold the shapes; a via has shapes on its cut and both metals."""
    layers = set()
    for shape in shapes:
        if shape[0] == "via":
            layers.update(vias.get(shape[1]) or [shape[1]])
        elif shape[0] != "point":
            layers.add(shape[1])
    return layers


# =============================================================================
# Spoiled copy
# =============================================================================

def write_spoiled(path, out, name):
    """A copy of the DEF with the first point of one net's wiring moved."""
    done = False
    inside = False
    with open(path) as source, open(out, "w") as target:
        for line in source:
            if not done:
                words = line.split()
                if words[:2] == ["-", name]:
                    inside = True
                if inside and "ROUTED" in words:
                    match = re.search(r"\( (-?\d+) ", line)
                    start, end = match.span(1)
                    line = line[:start] + str(int(match.group(1)) + 480) + line[end:]
                    done = True
            target.write(line)
    if not done:
        raise ValueError(f"net {name} has no routing to spoil")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="held nets' wiring between two DEFs")
    parser.add_argument("before", help="DEF of the start")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--write-spoiled", metavar="DEF",
                        help="write a copy of AFTER with one held net moved, and stop")
    args = parser.parse_args()

    try:
        pins, sequential, lef_vias, cut_layers = read_lefs(args.lef)
        components, before, vias = read_def(args.before, lef_vias, cut_layers)
        cone, clocks = held_nets(components, before, pins, sequential)
        held = sorted(cone | clocks)
        if args.write_spoiled:
            name = next(net for net in held if before[net][1])
            write_spoiled(args.after, args.write_spoiled, name)
            print(f"spoiled copy: {args.write_spoiled}, net {unescape(name)} moved by 480 dbu")
            return 0
        _, after, after_vias = read_def(args.after, lef_vias, cut_layers)
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL: {error}")
        return 1
    vias.update(after_vias)

    # Every net whose wiring differs, with the layers of the shapes that differ
    rerouted = {}
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ((), Counter()))[1]
        new = after.get(name, ((), Counter()))[1]
        if old != new:
            rerouted[name] = shape_layers((old - new) + (new - old), vias)
    changed_held = [name for name in held if name in rerouted or name not in after]

    print(f"held nets          {len(held)}")
    print(f"  east_ready cone  {len(cone)}")
    print(f"  east leaf clocks {len(clocks)}")
    print(f"held nets changed  {len(changed_held)}")
    print(f"nets rerouted      {len(rerouted)}")
    for name in list(rerouted)[:LISTED]:
        mark = "  HELD" if name in changed_held else ""
        print(f"  {unescape(name):40s} {' '.join(sorted(rerouted[name]))}{mark}")
    if len(rerouted) > LISTED:
        print(f"  ... {len(rerouted) - LISTED} more")
    layers = set()
    for found in rerouted.values():
        layers |= found
    print(f"layers changed     {' '.join(sorted(layers)) or 'none'}")

    if changed_held:
        print(f"FAIL: {len(changed_held)} held nets changed their wiring, first {unescape(changed_held[0])}")
        return 1
    print("PASS: every held net keeps its wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
