#!/usr/bin/env python3
# =============================================================================
# unit_slack.py : setup slack per unit against a spare-cell detour
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from port_margin import HELPER, KIT_LIBERTY, MarginError, corner_inputs

SCRIPT = Path(__file__).with_name("unit_slack.tcl")
CORNER = "slow_1p08V_125C"
SETUP_CHECKS = ("setup", "output_setup")

# Slow-corner capacitance factor that flow/corner_rc.tcl applies and that
# sign-off writes into the SPEF's C_UNIT line
SLOW_CAP_SCALE = 1.12


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def run_session(command, environment, log, timeout):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
        except FileNotFoundError:
            raise MarginError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise MarginError(f"session stopped after {timeout} s ({log})")

    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise MarginError(f"session failed, exit {status}: {detail} ({log})")

    records = []
    done = None
    for line in lines:
        if not line.startswith("UNIT "):
            continue
        fields = line.split()
        if fields[1] == "DONE" and len(fields) == 3 and fields[2].isdigit():
            done = int(fields[2])
        else:
            records.append(fields[1:])
    if done is None:
        raise MarginError(f"session ended without its DONE line ({log})")
    return records, done


def number(text, line, log):
    try:
        return float(text)
    except ValueError:
        raise MarginError(f"unparsed line 'UNIT {' '.join(line)}' ({log})")


# -----------------------------------------------------------------------------
# Endpoints of the block
# -----------------------------------------------------------------------------

def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance = endpoint.rsplit("/", 1)[0]
    if instance.startswith("spare_"):
        return "spares"
    if "." not in instance:
        return "top"
    return instance.split(".", 1)[0]


def time_endpoints(arguments, database, spef, liberty, work):
    log = work / f"{arguments.mode}_{CORNER}.log"
    environment = dict(os.environ,
                       UNIT_ROLE="endpoints",
                       UNIT_CORNER=CORNER,
                       UNIT_MODE=arguments.mode,
                       UNIT_LIBERTY=" ".join(str(path) for path in liberty),
                       UNIT_DB=str(database),
                       UNIT_SPEF=str(spef),
                       UNIT_HELPER=str(HELPER),
                       UNIT_SDC=str(Path(arguments.sdc).resolve()),
                       UNIT_PORT=arguments.port)
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", str(arguments.threads),
               "-exit", str(SCRIPT)]
    records, done = run_session(command, environment, log, arguments.timeout)

    endpoints = []
    port_paths = []
    for record in records:
        if record[0] in ("END", "PORT") and len(record) == 4:
            entry = (number(record[2], record, log), record[1], record[3])
            (endpoints if record[0] == "END" else port_paths).append(entry)
        else:
            raise MarginError(f"unparsed line 'UNIT {' '.join(record)}' ({log})")
    if done != len(endpoints) + len(port_paths):
        raise MarginError(f"session ended without its full list of paths ({log})")
    if not endpoints:
        raise MarginError(f"no constrained endpoint ({log})")
    if not port_paths:
        raise MarginError(f"no constrained path from {arguments.port} ({log})")

    units = {}
    skipped = {}
    for slack, check, endpoint in endpoints:
        if check not in SETUP_CHECKS:
            skipped[check] = skipped.get(check, 0) + 1
            continue
        unit = units.setdefault(unit_of(endpoint), [0, slack, endpoint])
        unit[0] += 1
        if slack < unit[1]:
            unit[1:] = [slack, endpoint]
    if not units:
        raise MarginError(f"no setup endpoint ({log})")
    return units, skipped, (*min(port_paths), len(port_paths))


# -----------------------------------------------------------------------------
# Detour through a spare cell
# -----------------------------------------------------------------------------

def signal_wire_rc(set_rc):
    if not set_rc.is_file():
        raise MarginError(f"{set_rc} is missing")
    for line in set_rc.read_text().splitlines():
        match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
        if match:
            # kilohm and picofarad per micron, as the database takes them
            return float(match.group(1)) * 1e3, float(match.group(2)) * 1e3
    raise MarginError(f"{set_rc} has no set_wire_rc -signal line")


def spef_cap_scale(spef):
    with open(spef, errors="replace") as text:
        for line in [next(text, "") for _ in range(40)]:
            match = re.match(r"\*C_UNIT\s+([0-9.]+)\s+PF\s*$", line.strip())
            if match:
                return float(match.group(1))
    raise MarginError(f"{spef} has no *C_UNIT line in picofarads")


def time_detour(arguments, spef, cells, work):
    ohms_per_um, ff_per_um = signal_wire_rc(KIT_LIBERTY.parent / "setRC.tcl")
    scale = spef_cap_scale(spef)
    if abs(scale - SLOW_CAP_SCALE) > 1e-9:
        raise MarginError(f"{spef} scales capacitance by {scale}, not by the flow's {SLOW_CAP_SCALE}")
    wire_ohms = ohms_per_um * arguments.detour_um
    wire_ff = ff_per_um * scale * arguments.detour_um

    log = work / "detour.log"
    environment = dict(os.environ,
                       UNIT_ROLE="detour",
                       UNIT_LIBERTY=str(cells),
                       UNIT_WORK=str(work.resolve()),
                       UNIT_SOURCE=arguments.source,
                       UNIT_SPARES=" ".join(arguments.spare),
                       UNIT_SINK=arguments.source,
                       UNIT_WIRE_PF=f"{wire_ff / 1e3:.6f}",
                       UNIT_SLEW_NS=f"{arguments.slew_ns}")
    command = [arguments.sta, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    records, done = run_session(command, environment, log, arguments.timeout)

    pins = {}
    arrivals = {}
    points = 0
    for record in records:
        if record[0] == "PIN" and len(record) == 3:
            pins[record[1].split("/")[0]] = number(record[2], record, log) * 1e3
        elif record[0] == "POINT" and len(record) == 5:
            arrivals.setdefault(record[1], {})[record[2]] = (number(record[3], record, log),
                                                             number(record[4], record, log))
            points += 1
        else:
            raise MarginError(f"unparsed line 'UNIT {' '.join(record)}' ({log})")
    if done != points:
        raise MarginError(f"session ended without its full list of points ({log})")

    try:
        reference = arrivals["ref_out"]["ref_out"][0]
        sink_ff = pins[arguments.source]
        detours = {}
        for spare in arguments.spare:
            path = arrivals[f"{spare}_out"]
            turn, turn_slew = path[f"{spare}_source/Y"]
            end, end_slew = path[f"{spare}_out"]
            # Elmore delay of each distributed wire into the pin at its far end
            elmore = (wire_ohms * (wire_ff / 2 + pins[spare]) + wire_ohms * (wire_ff / 2 + sink_ff)) * 1e-6
            detours[spare] = {"source": turn - reference, "spare": end - turn, "elmore": elmore,
                              "total": end - reference + elmore, "spare_slew": turn_slew, "end_slew": end_slew,
                              "pin_ff": pins[spare]}
    except KeyError as missing:
        raise MarginError(f"detour session gave no figure for {missing} ({log})")

    wire = {"ohms_per_um": ohms_per_um, "ff_per_um": ff_per_um, "scale": scale,
            "ohms": wire_ohms, "ff": wire_ff, "sink_ff": sink_ff, "reference": reference}
    return wire, detours


# -----------------------------------------------------------------------------
# Sign-off's own figure, for reference only
# -----------------------------------------------------------------------------

def signoff_worst(facts):
    if not facts.is_file():
        return None
    with open(facts, errors="replace") as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", "max"] and len(fields) == 3:
                return fields[2]
    return None


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def report(arguments, units, port_path, wire, detours):
    cost = detours[arguments.spare[0]]["total"]
    goal = arguments.goal_ns
    rows = []
    for name, (count, slack, _) in sorted(units.items(), key=lambda item: (item[1][1], item[0])):
        room = slack - goal - cost
        rows.append([name, count, f"{slack:+.3f}", f"{room:+.3f}", "yes" if room >= 0 else "no"])
    port_slack, _, port_endpoint, port_count = port_path
    port_room = port_slack - goal - cost
    rows.append([f"from {arguments.port}", port_count, f"{port_slack:+.3f}", f"{port_room:+.3f}",
                 "yes" if port_room >= 0 else "no"])

    title = "Setup slack per unit against a spare-cell detour"
    lines = [title, "=" * len(title), "",
             f"Sign-off's {arguments.mode} mode at the {CORNER} corner in {arguments.signoff}, "
             f"with its own parasitics. A detour runs {arguments.detour_um:.0f} um out to the spare set "
             f"and {arguments.detour_um:.0f} um back. The signal wire has "
             f"{wire['ohms_per_um']:.2f} ohm/um and {wire['ff_per_um']:.3f} fF/um times {wire['scale']:.2f}, "
             f"so each leg is {wire['ohms']:.0f} ohm and {wire['ff']:.2f} fF. "
             f"The source is {arguments.source} with a {arguments.slew_ns:.2f} ns input slew, "
             f"and the far end is one {arguments.source} pin ({wire['sink_ff']:.2f} fF).", "",
             "The detour costs the following delays (ns).", ""]
    detour_rows = [[spare, f"{value['source']:.3f}", f"{value['spare']:.3f}", f"{value['elmore']:.3f}",
                    f"{value['total']:.3f}"] for spare, value in detours.items()]
    lines += rst_table(["return driver", "source", "spare", "Elmore", "detour"], detour_rows)
    lines += ["", f"A unit is served where its worst setup slack covers the {goal:.3f} ns goal and the "
              f"{arguments.spare[0]} detour of {cost:.3f} ns. The last row holds the worst path from "
              f"{arguments.port} (to {port_endpoint}).", ""]
    lines += rst_table(["unit", "endpoints", "worst setup slack (ns)",
                        f"room = slack - {goal:.3f} - detour (ns)", "served"], rows)

    for spare in arguments.spare[1:]:
        other = detours[spare]["total"]
        gained = [name for name, (_, slack, _) in units.items() if slack - goal - cost < 0 <= slack - goal - other]
        lines += ["", f"With a {spare} return driver ({other:.3f} ns) the served units gain: "
                  f"{', '.join(sorted(gained)) if gained else 'none'}."]
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each unit in sign-off's timing, "
                                                 "against the delay of a metal fix through a spare cell")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", default="east_ready")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--goal-ns", type=float, default=0.050, help="setup goal after the fix")
    parser.add_argument("--detour-um", type=float, default=200.0, help="wire to the spare set, each way")
    parser.add_argument("--slew-ns", type=float, default=0.15, help="input slew of the source gate")
    parser.add_argument("--source", default="sg13g2_nand2_1", help="source gate and one-pin load")
    parser.add_argument("--spare", action="append", help="return driver, the first sets the room "
                                                         "(default sg13g2_nand2_1 and sg13g2_buf_4)")
    parser.add_argument("--out", required=True, help="RST table")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    arguments.spare = arguments.spare or ["sg13g2_nand2_1", "sg13g2_buf_4"]

    signoff = Path(arguments.signoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"unit_slack: setup per unit in {signoff}, {arguments.mode} mode, {CORNER}")

    start = time.time()
    try:
        if not Path(arguments.sdc).is_file():
            raise MarginError(f"{arguments.sdc} is missing")
        database, spef, liberty = corner_inputs(signoff, CORNER)
        wire, detours = time_detour(arguments, spef, liberty[0], work)
        units, skipped, port_path = time_endpoints(arguments, database, spef, liberty, work)
    except MarginError as error:
        print(f"FAIL  {error}")
        return 1

    for spare, value in detours.items():
        print(f"      detour via {spare}: source {value['source']:.4f} + spare {value['spare']:.4f} "
              f"+ Elmore {value['elmore']:.4f} = {value['total']:.4f} ns "
              f"(slew {value['spare_slew']:.3f} ns at the spare, {value['end_slew']:.3f} ns at the end)")
    counted = sum(unit[0] for unit in units.values())
    other = ", ".join(f"{count} {check}" for check, count in sorted(skipped.items())) or "none"
    print(f"      {counted} setup endpoints in {len(units)} units, other max checks left out: {other} "
          f"({time.time() - start:.0f} s)")

    worst = min(unit[1] for unit in units.values())
    reference = signoff_worst(signoff / "timing" / arguments.mode / CORNER / "sta.tsv")
    if reference is None:
        print("      sign-off's sta.tsv has no worst max line")
    else:
        print(f"      worst setup {worst:+.4f} ns, sign-off's sta.tsv {float(reference):+.4f} ns (reference only)")

    lines = report(arguments, units, port_path, wire, detours)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"unit_slack: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
