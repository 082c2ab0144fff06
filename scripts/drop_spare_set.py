#!/usr/bin/env python3
# =============================================================================
# drop_spare_set.py : DEF copy without one spare cell set
# =============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+\s")
EDITED = ("COMPONENTS", "NETS", "SPECIALNETS")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def strip_pins(statement, removed):
    """Statement lines without the removed cells' pins, and the counts before and after."""
    lines, head, before, after = [], True, 0, 0
    for line in statement:
        if head:
            split = PLUS.search(line)
            cut = split.start() if split else len(line)
            part = line[:cut]
            before += len(CONNECTION.findall(part))
            part = CONNECTION.sub(lambda match: "" if unescape(match[1]) in removed else match[0], part)
            after += len(CONNECTION.findall(part))
            head = split is None
            line = part + line[cut:]
            if not line.strip():
                continue
        lines.append(line)
    return lines, before, after


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without the cells of spare set K")
    parser.add_argument("def_file")
    parser.add_argument("--set", type=int, required=True, metavar="K")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = f"spare_{args.set}_"
    removed, output, statement, kept, header = set(), [], [], {}, {}
    section, dropped_nets = None, 0
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            words = text.split()
            if section is None:
                if len(words) == 3 and words[0] in EDITED:
                    section, header[words[0]], kept[words[0]] = words[0], len(output), 0
                output.append(line)
                continue
            if text == f"END {section}":
                output[header[section]] = f"{section} {kept[section]} ;\n"
                output.append(line)
                section = None
                continue
            statement.append(line)
            if not text.endswith(";"):
                continue

            # Cells of the set go, and so do their pins and the nets left with none
            name = unescape(statement[0].split()[1])
            if section == "COMPONENTS" and name.startswith(prefix):
                removed.add(name)
                statement = []
            elif section != "COMPONENTS":
                statement, before, after = strip_pins(statement, removed)
                if section == "NETS" and before and not after:
                    statement, dropped_nets = [], dropped_nets + 1
            kept[section] += bool(statement)
            output.extend(statement)
            statement = []

    if not removed or section or statement:
        print(f"FAIL  set {args.set} not removed from {args.def_file}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"{args.out}: set {args.set} removed, {len(removed)} cells and {dropped_nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
