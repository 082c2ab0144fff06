#!/usr/bin/env python3
# =============================================================================
# peak_memory.py : peak memory and busy threads of a process tree
# =============================================================================

import argparse
import os
import sys
import time
from pathlib import Path


def children_map():
    parents = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry.name))
    return parents


def tree_rss_kb(root):
    parents = children_map()
    stack, total = [root], 0
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            for line in Path(f"/proc/{pid}/status").read_text().splitlines():
                if line.startswith("VmRSS:"):
                    total += int(line.split()[1])
        except OSError:
            continue
    return total


def busy_jiffies():
    fields = Path("/proc/stat").read_text().splitlines()[0].split()[1:]
    values = [int(value) for value in fields]
    idle = values[3] + values[4]
    return sum(values) - idle, sum(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pid", type=int, help="root of the process tree")
    parser.add_argument("out", type=Path)
    parser.add_argument("--every", type=float, default=5.0)
    args = parser.parse_args()

    cpus = os.cpu_count() or 1
    peak_kb, peak_busy, samples = 0, 0.0, 0
    last = busy_jiffies()
    while Path(f"/proc/{args.pid}").exists():
        time.sleep(args.every)
        now = busy_jiffies()
        if now[1] > last[1]:
            peak_busy = max(peak_busy, cpus * (now[0] - last[0]) / (now[1] - last[1]))
        last = now
        peak_kb = max(peak_kb, tree_rss_kb(args.pid))
        samples += 1
        args.out.write_text(f"peak memory {peak_kb / 1048576:.1f} GB, peak busy threads {peak_busy:.1f} "
                            f"of {cpus} (machine), {samples} samples every {args.every:.0f} s\n")
    if samples == 0:
        sys.exit(f"peak memory: process {args.pid} ended before the first sample")


if __name__ == "__main__":
    main()
