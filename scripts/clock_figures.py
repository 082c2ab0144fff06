#!/usr/bin/env python3
# =============================================================================
# clock_figures.py : clock figures of the routed block per corner
# =============================================================================

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_figures.tcl")


def missing_inputs(arguments):
    files = [arguments.layout, arguments.spef, arguments.sdc, *arguments.lefs]
    for corner in arguments.corner:
        files += corner[1:]
    return [name for name in files if not os.path.isfile(name) or os.path.getsize(name) == 0]


def run_corner(arguments, name, liberty, out):
    table = out / f"{name}.txt"
    log = out / f"{name}.log"
    environment = dict(os.environ,
                       CLOCK_CORNER=name,
                       CLOCK_LIBERTY=" ".join(liberty),
                       CLOCK_LEFS=" ".join(arguments.lefs),
                       CLOCK_DEF=arguments.layout,
                       CLOCK_SPEF=arguments.spef,
                       CLOCK_SDC=arguments.sdc,
                       CLOCK_TABLE=str(table))
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "-exit", str(SCRIPT)]
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"clock figures: {name} corner stopped after {arguments.timeout} s ({log})")
            return None
    if status != 0 or not table.is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        print("\n".join(tail))
        print(f"clock figures: {name} corner failed, exit {status} ({log})")
        return None
    print(f"clock figures: {name} corner done in {time.time() - start:.0f} s")
    return table.read_text()


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and port register skew at each corner")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="corner name and its Liberty files, one corner to a session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "clock_figures.txt"
    summary.unlink(missing_ok=True)
    for corner in arguments.corner:
        (out / f"{corner[0]}.txt").unlink(missing_ok=True)

    for corner in arguments.corner:
        if len(corner) < 2:
            sys.exit(f"clock figures: corner {corner[0]} has no Liberty file")
    missing = missing_inputs(arguments)
    if missing:
        sys.exit("clock figures: missing or empty input:\n  " + "\n  ".join(missing))

    tables = []
    for name, *liberty in arguments.corner:
        table = run_corner(arguments, name, liberty, out)
        if table is None:
            sys.exit(1)
        tables.append(table.rstrip("\n"))

    summary.write_text("\n\n\n".join(tables) + "\n")
    print(summary.read_text(), end="")
    print(f"clock figures: {summary}")


if __name__ == "__main__":
    main()
