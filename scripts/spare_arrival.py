#!/usr/bin/env python3
# =============================================================================
# spare_arrival.py : spare flops' clock arrival against their neighbours
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE_FLOP = re.compile(r"^spare_(\d+)_flop_\d+$")


def fail(message):
    sys.exit(f"spare arrival: {message}")


def read_pins(path):
    latency = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["pin", "clock", "latency_ns"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 3 fields")
            try:
                latency[fields[0].replace("\\", "")] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unreadable latency")
    if not latency:
        fail(f"{path}: no pins")
    return latency


def read_positions(path):
    positions, units, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None or not positions:
        fail(f"{path}: no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in positions.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "PINS"))
    parser.add_argument("--reference", required=True, help="regular expression of the reference flops")
    parser.add_argument("--neighbour-um", type=float, default=50.0)
    args = parser.parse_args()

    positions = read_positions(args.def_path)
    reference = re.compile(args.reference)
    print("corner  set  spare flop         arrival  reference  neighbours  against ref.  against neighb.")
    for corner, path in args.corner:
        latency = read_pins(path)
        flops = {pin[:-4]: value for pin, value in latency.items() if pin.endswith("/CLK")}
        refs = [name for name in flops if reference.search(name)]
        if not refs:
            fail(f"{corner}: no reference flop matches {args.reference}")
        missing = [name for name in refs if name not in positions]
        if missing:
            fail(f"{corner}: reference flop {missing[0]} is not placed in the DEF")
        ref_x = sum(positions[name][0] for name in refs) / len(refs)
        ref_y = sum(positions[name][1] for name in refs) / len(refs)
        ref_arrival = sum(flops[name] for name in refs) / len(refs)

        spares = {}
        for name in flops:
            match = SPARE_FLOP.match(name)
            if match:
                spares.setdefault(int(match.group(1)), []).append(name)
        if not spares:
            fail(f"{corner}: no spare flop has a clock arrival")
        nearest = min(spares, key=lambda index: min(
            abs(positions[name][0] - ref_x) + abs(positions[name][1] - ref_y) for name in spares[index]))
        for name in sorted(spares[nearest]):
            x, y = positions[name]
            around = [flops[other] for other in flops
                      if not other.startswith("spare_") and other in positions
                      and abs(positions[other][0] - x) + abs(positions[other][1] - y) <= args.neighbour_um]
            if not around:
                fail(f"{corner}: no design flop within {args.neighbour_um:.0f} um of {name}")
            neighbours = sum(around) / len(around)
            print(f"{corner:7} {nearest:4d}  {name:18} {flops[name]:7.3f}  {ref_arrival:9.3f}  {neighbours:10.3f}"
                  f"  {flops[name] - ref_arrival:+12.3f}  {flops[name] - neighbours:+15.3f}")
    print(f"reference: {len(refs)} flops matching {args.reference}")


if __name__ == "__main__":
    main()
