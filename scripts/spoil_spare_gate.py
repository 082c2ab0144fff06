#!/usr/bin/env python3
# =============================================================================
# spoil_spare_gate.py : DEF copy with one clock pin, buffer or cell spoiled
# =============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+\s")
PLACEMENT = re.compile(r"(\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_of(text):
    words = text.split()
    if len(words) != 2:
        raise argparse.ArgumentTypeError(f"'{text}' is not 'INSTANCE PIN'")
    return tuple(words)


def shift_of(text):
    words = text.split()
    try:
        return words[0], float(words[1]), float(words[2])
    except (IndexError, ValueError):
        raise argparse.ArgumentTypeError(f"'{text}' is not 'INSTANCE DX_UM DY_UM'")


class Layout:
    def __init__(self, lines):
        self.lines, self.dropped, self.removed = lines, set(), {"COMPONENTS": 0, "NETS": 0}
        self.sections = {line.split()[0]: number for number, line in enumerate(lines)
                         if len(line.split()) == 3 and line.split()[0] in ("COMPONENTS", "NETS")}
        self.units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        self.nets, self.pins = {}, {}
        if "NETS" not in self.sections:
            return
        statement = []
        for number in range(self.sections["NETS"] + 1, len(lines)):
            if lines[number].strip() == "END NETS":
                break
            statement.append(number)
            if lines[number].rstrip().endswith(";"):
                self.add_net(statement)
                statement = []

    def add_net(self, statement):
        name = unescape(self.lines[statement[0]].split()[1])
        self.nets[name] = statement
        for inst, pin, _ in self.connections(name):
            self.pins[(inst, pin)] = name

    def head(self, net):
        """Line numbers and cut columns of a net's connections."""
        for number in self.nets[net]:
            line = self.lines[number]
            split = PLUS.search(line)
            if split:
                yield number, split.start()
                return
            yield number, line.rstrip().rindex(";") if line.rstrip().endswith(";") else len(line)

    def connections(self, net):
        return [(unescape(match[1]), unescape(match[2]), match[0])
                for number, cut in self.head(net) for match in CONNECTION.finditer(self.lines[number][:cut])]

    def take(self, net, connection):
        for number, cut in self.head(net):
            line = self.lines[number]
            for match in CONNECTION.finditer(line[:cut]):
                if (unescape(match[1]), unescape(match[2])) == connection:
                    self.lines[number] = line[:match.start()] + line[match.end():]
                    return match[0]
        return None

    def give(self, net, text):
        number = self.nets[net][0]
        name = re.match(r"\s*-\s+\S+", self.lines[number])
        self.lines[number] = f"{self.lines[number][:name.end()]} {text}{self.lines[number][name.end():]}"

    def component(self, name):
        for number in range(self.sections["COMPONENTS"] + 1, len(self.lines)):
            words = self.lines[number].split()
            if words[:1] == ["END"]:
                return None
            if len(words) > 1 and words[0] == "-" and unescape(words[1]) == name:
                end = number
                while not self.lines[end].rstrip().endswith(";"):
                    end += 1
                return range(number, end + 1)
        return None

    def written(self):
        result = []
        for number, line in enumerate(self.lines):
            for section, start in self.sections.items():
                if number == start:
                    line = f"{section} {int(line.split()[1]) - self.removed[section]} ;\n"
            if number not in self.dropped:
                result.append(line)
        return result


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one spare gate's clock wiring spoiled")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", type=pin_of, metavar="'INSTANCE PIN'", help="pin taken off its net")
    parser.add_argument("--onto", type=pin_of, metavar="'INSTANCE PIN'", help="pin whose net takes the moved pin")
    parser.add_argument("--unbuffer", metavar="INSTANCE",
                        help="buffer (pins A and X) removed, its loads joined to its input's net")
    parser.add_argument("--shift", type=shift_of, metavar="'INSTANCE DX_UM DY_UM'", help="cell moved by so much")
    args = parser.parse_args()
    if bool(args.move) != bool(args.onto) or sum(map(bool, (args.move, args.unbuffer, args.shift))) != 1:
        parser.error("give one of --move with --onto, --unbuffer or --shift")

    with open(args.def_file) as handle:
        layout = Layout(handle.readlines())
    if layout.units is None or len(layout.sections) != 2:
        print(f"FAIL  no UNITS, COMPONENTS or NETS in {args.def_file}")
        return 1

    if args.move:
        source, target = layout.pins.get(args.move), layout.pins.get(args.onto)
        if source is None or target is None:
            print(f"FAIL  {' '.join(args.move if source is None else args.onto)} is on no net")
            return 1
        layout.give(target, layout.take(source, args.move))
        note = f"{' '.join(args.move)} moved from {source} onto {target}"

    elif args.unbuffer:
        source, output = layout.pins.get((args.unbuffer, "A")), layout.pins.get((args.unbuffer, "X"))
        cell = layout.component(args.unbuffer)
        if source is None or output is None or cell is None:
            print(f"FAIL  {args.unbuffer} is no placed buffer with its A and X on nets")
            return 1
        layout.take(source, (args.unbuffer, "A"))
        for inst, pin, text in layout.connections(output):
            if inst != args.unbuffer:
                layout.give(source, text)
        layout.dropped.update(layout.nets.pop(output))
        layout.dropped.update(cell)
        layout.removed = {"COMPONENTS": 1, "NETS": 1}
        note = f"buffer {args.unbuffer} removed, the loads of {output} joined to {source}"

    else:
        name, dx, dy = args.shift
        cell = layout.component(name)
        place = next((PLACEMENT.search(layout.lines[number]) for number in cell or ()
                      if PLACEMENT.search(layout.lines[number])), None)
        if place is None:
            print(f"FAIL  {name} is not a placed component")
            return 1
        number = next(number for number in cell if PLACEMENT.search(layout.lines[number]))
        x, y = int(place[2]) + round(dx * layout.units), int(place[3]) + round(dy * layout.units)
        line = layout.lines[number]
        layout.lines[number] = line[:place.start()] + f"{place[1]}{x} {y}{place[4]}" + line[place.end():]
        note = f"{name} moved by ({dx:g}, {dy:g}) um"

    with open(args.out, "w") as handle:
        handle.writelines(layout.written())
    print(f"{args.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
