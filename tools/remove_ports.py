#!/usr/bin/env python3
# =============================================================================
# remove_ports.py : netlist copy without the named output ports
# =============================================================================
"""Copy a flat structural netlist with some output ports made inner wires.

eqcheck compares every output of the top, so the scan outputs, which the
reference lacks, are turned into wires of the copy.

    remove_ports.py NETLIST COPY PORT...
"""

import re
import sys


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit("remove_ports: no module header found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"remove_ports: no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match[1]}wire{match[2]}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    source, copy, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as netlist:
        netlist.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
