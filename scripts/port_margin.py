#!/usr/bin/env python3
# =============================================================================
# port_margin.py : setup margin of an input port in sign-off's timing
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("port_margin.tcl")
KIT_LIBERTY = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib")
HELPER = Path("/opt/signoff/sdc.tcl")
SHOWN = 10

# The SRAM views have no -40 C fast corner, so sign-off reads the -55 C one there
SRAM_CORNER = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C":   "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}


class MarginError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs of one corner
# -----------------------------------------------------------------------------

def corners(signoff, mode):
    timing = signoff / "timing" / mode
    if not timing.is_dir():
        raise MarginError(f"{timing} is missing")
    found = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not found:
        raise MarginError(f"{timing} holds no corner")
    return found


def corner_inputs(signoff, corner):
    if corner not in SRAM_CORNER:
        raise MarginError(f"no Liberty corner known for {corner}")
    database = signoff / "layout" / "final.odb"
    spef = signoff / "parasitics" / f"{corner}.spef"
    cells = KIT_LIBERTY / f"sg13g2_stdcell_{corner}.lib"
    srams = sorted((signoff / "liberty").rglob(f"RM_IHPSG13_*_{SRAM_CORNER[corner]}.lib"))
    if not srams:
        raise MarginError(f"no SRAM Liberty of {SRAM_CORNER[corner]} under {signoff / 'liberty'}")
    for path in [database, spef, cells, *srams]:
        if not path.is_file() or path.stat().st_size == 0:
            raise MarginError(f"{path} is missing or empty")

    # The session reads the SPEF with the timer's own divider
    with open(spef, errors="replace") as text:
        header = [next(text, "") for _ in range(40)]
    if "*DIVIDER /" not in [line.strip() for line in header]:
        raise MarginError(f"{spef} does not name '/' as its divider")
    return database, spef, [cells, *srams]


# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

def run_session(arguments, corner, database, spef, liberty, log):
    environment = dict(os.environ,
                       MARGIN_CORNER=corner,
                       MARGIN_MODE=arguments.mode,
                       MARGIN_LIBERTY=" ".join(str(path) for path in liberty),
                       MARGIN_DB=str(database),
                       MARGIN_SPEF=str(spef),
                       MARGIN_HELPER=str(HELPER),
                       MARGIN_SDC=str(Path(arguments.sdc).resolve()),
                       MARGIN_PORT=arguments.port)
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", str(arguments.threads),
               "-exit", str(SCRIPT)]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except FileNotFoundError:
            raise MarginError(f"{arguments.openroad} is not installed")
        except subprocess.TimeoutExpired:
            raise MarginError(f"session stopped after {arguments.timeout} s ({log})")

    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise MarginError(f"session failed, exit {status}: {detail} ({log})")

    paths = []
    done = None
    for line in lines:
        if not line.startswith("MARGIN "):
            continue
        fields = line.split()
        if fields[1] == "PATH" and len(fields) == 6:
            try:
                paths.append((float(fields[3]), fields[2], fields[4], fields[5]))
            except ValueError:
                raise MarginError(f"unparsed line '{line}' ({log})")
        elif fields[1] == "DONE" and len(fields) == 3 and fields[2].isdigit():
            done = int(fields[2])
        else:
            raise MarginError(f"unparsed line '{line}' ({log})")
    if done is None or done != len(paths):
        raise MarginError(f"session ended without its full list of paths ({log})")
    if not paths:
        raise MarginError(f"no constrained path from {arguments.port} ({log})")
    return sorted(paths)


# -----------------------------------------------------------------------------
# Sign-off's own figure, for reference only
# -----------------------------------------------------------------------------

def signoff_slack(facts, endpoint, port):
    if not facts.is_file():
        return None
    with open(facts, errors="replace") as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"] and len(fields) >= 7 \
                    and fields[5] == endpoint and fields[6] == port:
                return fields[4]
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of the paths from an input port, per corner, "
                                                 "timed as sign-off times its layout")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--min-ns", type=float, required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    port = arguments.port
    print(f"port_margin: setup from {port} in {signoff}, {arguments.mode} mode, "
          f"at least {arguments.min_ns:+.3f} ns")

    if not Path(arguments.sdc).is_file():
        print(f"FAIL  {arguments.sdc} is missing")
        return 1
    try:
        names = corners(signoff, arguments.mode)
    except MarginError as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    for corner in names:
        log = work / f"{arguments.mode}_{corner}.log"
        start = time.time()
        try:
            database, spef, liberty = corner_inputs(signoff, corner)
            paths = run_session(arguments, corner, database, spef, liberty, log)
        except MarginError as error:
            print(f"FAIL  {corner}: {error}")
            failed += 1
            continue

        worst, _, endpoint, _ = paths[0]
        verdict = "PASS" if worst >= arguments.min_ns else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict}  {corner}: worst {worst:+.4f} ns at {endpoint}, "
              f"{len(paths)} endpoints ({time.time() - start:.0f} s)")

        reference = signoff_slack(signoff / "timing" / arguments.mode / corner / "sta.tsv", endpoint, port)
        if reference is None:
            print(f"      sign-off's sta.tsv has no setup line from {port} at that endpoint")
        else:
            print(f"      sign-off's sta.tsv at that endpoint: {float(reference):+.4f} ns (reference only)")

        print(f"      {'rank':>4}  {'slack ns':>9}  {'check':<8}  endpoint")
        for rank, (slack, check, end, _) in enumerate(paths[:SHOWN], 1):
            print(f"      {rank:>4}  {slack:>+9.4f}  {check:<8}  {end}")

    if failed:
        print(f"port_margin: FAIL, {failed} of {len(names)} corners below {arguments.min_ns:+.3f} ns or not timed")
        return 1
    print(f"port_margin: PASS, {len(names)} corners at or above {arguments.min_ns:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
