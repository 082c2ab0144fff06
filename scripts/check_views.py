#!/usr/bin/env python3
# =============================================================================
# check_views.py : ports and boundary timing of the hand-off views
# =============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TCL = Path(__file__).with_name("check_views.tcl")
SESSION_LIMIT_S = 900


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def bit_name(name, index):
    return f"{name}[{index}]"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def run_session(tool, role, variables, log):
    """Runs one role of check_views.tcl; gives its VIEW lines, warnings and time."""
    command = {"openroad": ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(TCL)],
               "sta": ["sta", "-no_splash", "-exit", str(TCL)]}[tool]
    environment = dict(os.environ, CHECK_ROLE=role, **variables)
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_LIMIT_S)
    except FileNotFoundError:
        raise CheckError(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} {role} ran past {SESSION_LIMIT_S} s")
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors or "CHECK DONE" not in lines:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise CheckError(f"{tool} {role} failed (exit {result.returncode}): {detail} ({log})")
    warnings = [line for line in lines if re.match(r"(\[WARNING|Warning)", line)]
    views = [line.split()[1:] for line in lines if line.startswith("VIEW ")]
    return views, warnings, time.time() - start


# -----------------------------------------------------------------------------
# Ports of the RTL
# -----------------------------------------------------------------------------

def rtl_ports(top, files, models, work):
    listing = work / "rtl_ports.txt"
    listing.unlink(missing_ok=True)
    libraries = " ".join(f"-v {model}" for model in models)
    script = (f"read_slang -DFUNCTIONAL --ignore-assertions --top {top} {libraries} {' '.join(files)}; "
              f"tee -q -o {listing} portlist {top}")
    result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=SESSION_LIMIT_S)
    (work / "rtl_ports.log").write_text(result.stdout)
    if result.returncode != 0 or not listing.exists():
        raise CheckError(f"yosys could not list the ports of {top} (exit {result.returncode})")
    ports = {}
    lines = listing.read_text().split("\n")
    if lines[0].strip() != f"module {top}":
        raise CheckError(f"port list does not start with module {top}: {lines[0]!r}")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            raise CheckError(f"port list line not understood: {line!r}")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        raise CheckError(f"no ports found for {top}")
    return ports


def rtl_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb == lsb == 0:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[bit_name(name, index)] = direction
    return bits


def compare_ports(report, view, expected, found):
    """Holds a view's port bits and directions to the RTL's."""
    bases = {split_bit(name)[0] for name in found if split_bit(name)[1] is not None}
    found = {name: direction for name, direction in found.items() if name not in bases}
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} missing")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} not in the RTL")
    for name in sorted(set(expected) & set(found)):
        if found[name] != expected[name]:
            problems.append(f"{name} is {found[name]}, the RTL's is {expected[name]}")
    if problems:
        more = f" and {len(problems) - 8} more" if len(problems) > 8 else ""
        report.item(False, f"ports {view}", "; ".join(problems[:8]) + more)
    else:
        ports = {split_bit(name)[0] for name in expected}
        report.item(True, f"ports {view}", f"{len(ports)} ports, {len(expected)} bits, names, directions "
                                           "and widths as in the RTL")


# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

def def_outline_and_grid(path):
    """Die size in um and the layers of the supply nets' special wiring."""
    units = None
    die = None
    layers = set()
    in_special = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is no rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line))
    if units is None or die is None or not layers:
        raise CheckError(f"{path}: units, die area or special nets not found")
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), layers


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

def tcl_statements(text):
    """SDC statements with continued lines joined."""
    statements = []
    current = ""
    for line in text.split("\n"):
        if line.rstrip().endswith("\\"):
            current += line.rstrip()[:-1] + " "
            continue
        statements.append(current + line)
        current = ""
    return statements


def check_sdc_text(report, mode, path):
    text = path.read_text()
    problems = []
    for number, statement in enumerate(tcl_statements(text), 1):
        command = statement.split()[0] if statement.split() else ""
        if command.startswith("#"):
            continue
        if re.search(r"\b(source|at_mean_arrival|mean_clock_arrival)\b", statement):
            problems.append(f"statement {number} runs a helper: {statement.strip()[:80]}")
        if "-reference_pin" in statement:
            problems.append(f"statement {number} has a reference pin")
        if command in ("set_input_delay", "set_output_delay"):
            words = statement.split()
            try:
                float(words[1])
            except (IndexError, ValueError):
                problems.append(f"statement {number} has no numeric delay: {statement.strip()[:80]}")
    delays = sum(1 for statement in tcl_statements(text)
                 if statement.split()[:1] in (["set_input_delay"], ["set_output_delay"]))
    if delays == 0:
        problems.append("no port delay")
    report.item(not problems, f"sdc {mode} text", "; ".join(problems[:5]) if problems else
                f"{delays} port delays, all numbers, nothing sourced")


REFERENCE_TITLE = re.compile(r"#\s+clock\s+reference register pin\s+corner\s+early\s+late\s*")
REFERENCE_ROW = re.compile(r"#\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*")
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) (-?\d+(?:\.\d+)?) -clock \[get_clocks \{(\S+)\}\] "
                        r"(-min|-max) (.*)")


def sdc_references(path):
    """The reference registers of a hand-off SDC: {clock: (pin, corner, early, late)}."""
    lines = Path(path).read_text().split("\n")
    title = next((number for number, line in enumerate(lines) if REFERENCE_TITLE.fullmatch(line)), None)
    if title is None:
        raise CheckError(f"{path}: no table of reference registers")
    references = {}
    for line in lines[title + 1:]:
        if line.strip() == "#":
            break
        match = REFERENCE_ROW.fullmatch(line)
        if not match:
            raise CheckError(f"{path}: reference register line not understood: {line!r}")
        clock, pin, corner, early, late = match.groups()
        if clock in references:
            raise CheckError(f"{path}: {clock} has more than one reference register")
        references[clock] = (pin, corner, float(early), float(late))
    if not references:
        raise CheckError(f"{path}: no reference register listed")
    return references


def sdc_budgets(path, references):
    """Port delays less the folded clock arrivals, and the other statements."""
    budgets = {}
    others = []
    for statement in tcl_statements(Path(path).read_text()):
        if not statement.strip() or statement.lstrip().startswith("#"):
            continue
        if not statement.startswith(("set_input_delay", "set_output_delay")):
            others.append(statement)
            continue
        match = PORT_DELAY.fullmatch(statement.strip())
        if not match:
            raise CheckError(f"{path}: port delay not understood: {statement.strip()[:80]}")
        command, delay, clock, side, rest = match.groups()
        if clock not in references:
            raise CheckError(f"{path}: no reference register for {clock}")
        pin, corner, early, late = references[clock]
        folded = {("set_input_delay", "-max"): late, ("set_input_delay", "-min"): early,
                  ("set_output_delay", "-max"): -late, ("set_output_delay", "-min"): -early}[(command, side)]
        key = (command, clock, side, rest)
        if key in budgets:
            raise CheckError(f"{path}: port delay given twice: {statement.strip()[:80]}")
        budgets[key] = float(delay) - folded
    if not budgets:
        raise CheckError(f"{path}: no port delay")
    return budgets, others


def compare_budgets(report, mode, files):
    """Every corner's file of a mode must give the same budgets and the same other statements."""
    name = f"sdc {mode} budgets"
    try:
        found = {corner: sdc_budgets(path, sdc_references(path)) for corner, path in files.items()}
    except CheckError as error:
        report.item(False, name, str(error))
        return
    (first, (budgets, others)), *rest = found.items()
    problems = []
    for corner, (other_budgets, other_statements) in rest:
        if set(other_budgets) != set(budgets):
            problems.append(f"{corner} and {first} delay different ports")
        worst = max((abs(other_budgets[key] - budgets[key]) for key in set(budgets) & set(other_budgets)),
                    default=0.0)
        if worst > 0.0005:
            problems.append(f"{corner} and {first} budgets differ by up to {worst * 1000:.1f} ps")
        if other_statements != others:
            problems.append(f"{corner} and {first} differ outside the port delays")
    report.item(not problems, name, "; ".join(problems) if problems else
                f"{len(budgets)} port delays less each corner's clock arrival give the same budgets at "
                f"{', '.join(found)}")


def compare_references(report, corner, views, files, limit_ps):
    """Reference registers and arrivals folded into a corner's files against sign-off's reading."""
    measured = {}
    chosen = {}
    for words in views:
        try:
            if words[0] == "ARRIVAL":
                measured[(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[0] == "REFERENCE":
                chosen[words[1]] = words[2:]
        except (IndexError, ValueError):
            raise CheckError(f"sign-off {corner}: line not understood: {' '.join(words)}")
    if not chosen:
        raise CheckError(f"sign-off {corner}: the SDC took no reference register")
    for mode, path in files.items():
        name = f"sdc {mode} {corner} references"
        problems = []
        details = []
        references = sdc_references(path)
        labels = sorted({label for pin, label, early, late in references.values()})
        if labels != [corner]:
            problems.append(f"{Path(path).name} is written for the {' and '.join(labels)} corner")
        for clock, (pin, label, early, late) in sorted(references.items()):
            # Sign-off's session runs in func mode, so only the func file
            # must name its register. The other modes' arrivals are measured
            # at their own registers, since case values select no clock path.
            if mode == "func" and chosen.get(clock) != [pin]:
                problems.append(f"{clock} at {pin} in the file, sign-off's {' '.join(chosen.get(clock, ['none']))}")
            if (clock, pin) not in measured:
                problems.append(f"no sign-off arrival of {clock} at {pin}")
                continue
            signoff_early, signoff_late = measured[(clock, pin)]
            worst = max(abs(early - signoff_early), abs(late - signoff_late)) * 1000.0
            details.append(f"{clock} {pin} {early:.4f}/{late:.4f} ns, sign-off {signoff_early:.4f}/{signoff_late:.4f} ns")
            if worst > limit_ps:
                problems.append(f"{clock} at {pin} is {early:.4f}/{late:.4f} ns in the file, "
                                f"{signoff_early:.4f}/{signoff_late:.4f} ns at sign-off")
        report.item(not problems, name, "; ".join(problems) if problems else
                    f"early/late {'; '.join(details)}")


def check_copy(sdc, resets, drivers):
    """The hand-off SDC as the boundary timing reads it.

    current_design goes, since the top is the wrapper. The resets' bound
    (set_max_delay -ignore_clock_latency) leaves out the clock latency, which
    no Liberty arc can, so they are timed for recovery against their own
    clocks instead. Their removal stays false. set_driving_cell stays where
    drivers is true and goes otherwise, as in the sessions that wrote the
    models.
    """
    kept = []
    removed = defaultdict(int)
    statements = tcl_statements(sdc.read_text())
    for statement in statements:
        words = statement.split()
        command = words[0] if words else ""
        if command == "current_design" or (command == "set_driving_cell" and not drivers):
            removed[command] += 1
            continue
        if command == "set_max_delay" \
                and any(re.search(r"\{" + re.escape(port) + r"\}", statement) for port in resets):
            removed[command] += 1
            continue
        kept.append(statement)
    for port, clock in resets.items():
        kept.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    if not drivers and not removed["set_driving_cell"]:
        raise CheckError(f"{sdc} has no set_driving_cell to take out")
    if drivers and not any(statement.startswith("set_driving_cell ") for statement in kept):
        raise CheckError(f"{sdc} has no set_driving_cell")
    if resets and not removed["set_max_delay"]:
        raise CheckError(f"{sdc} has no set_max_delay on the resets")
    return "\n".join(kept) + "\n", dict(removed)


# -----------------------------------------------------------------------------
# Boundary timing
# -----------------------------------------------------------------------------

def read_slacks(views, session):
    slacks = {}
    for words in views:
        if words[0] != "SLACK":
            continue
        if len(words) != 6:
            raise CheckError(f"{session}: line not understood: {' '.join(words)}")
        _, port, direction, check, slack, arrival = words
        try:
            slacks[(port, check)] = (direction, None if slack == "none" else float(slack),
                                     None if arrival == "none" else float(arrival))
        except ValueError:
            raise CheckError(f"{session}: line not understood: {' '.join(words)}")
    if not slacks:
        raise CheckError(f"{session}: no port slacks")
    return slacks


def model_periods(path, top):
    """minimum_period of each clock pin of the Liberty cell, in ns."""
    text = Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?' + re.escape(top) + r'"?\s*\)', text)
    if not cell:
        raise CheckError(f"{path}: no cell {top}")
    starts = list(re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text[cell.end():]))
    periods = {}
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text) - cell.end()
        group = text[cell.end() + start.end():cell.end() + end]
        check = re.search(r'timing_type\s*:\s*minimum_period\s*;(.*?)\}\s*\}', group, re.S)
        if not check:
            continue
        values = re.findall(r'values\s*\(\s*"([^"]+)"\s*\)', check.group(1))
        try:
            periods[start.group(1)] = max(float(value) for entry in values for value in entry.split(","))
        except ValueError:
            raise CheckError(f"{path}: minimum_period of {start.group(1)} not understood")
    return periods


def compare_periods(report, corner, views, model_file, top, optimistic_ps, pessimistic_ps):
    """The model's minimum_period against the flat block's shortest period."""
    flat = {}
    for words in views:
        if words[0] == "PERIOD":
            try:
                flat[words[1]] = float(words[2])
            except (IndexError, ValueError):
                raise CheckError(f"flat {corner}: line not understood: {' '.join(words)}")
    if not flat:
        raise CheckError(f"flat {corner}: no clock periods")
    model = model_periods(model_file, top)
    for clock, period in sorted(flat.items()):
        name = f"timing {corner} period {clock}"
        if clock not in model:
            report.item(False, name, f"no minimum_period in {model_file}")
            continue
        difference = (period - model[clock]) * 1000.0
        report.item(-pessimistic_ps <= difference <= optimistic_ps, name,
                    f"model {model[clock]:.3f} ns, flat {period:.3f} ns, model-flat {-difference:+.1f} ps")


def compare_timing(report, corner, flat, model, optimistic_ps, pessimistic_ps):
    """Model slack against flat slack, port by port, grouped by bus."""
    worst = {}
    untimed = []
    for key in sorted(set(flat) | set(model)):
        port, check = key
        base = split_bit(port)[0]
        if key not in flat or key not in model:
            report.item(False, f"timing {corner} {check} {port}", "reported on one side only")
            continue
        direction, flat_slack, flat_arrival = flat[key]
        _, model_slack, model_arrival = model[key]
        if flat_slack is None and model_slack is None:
            untimed.append(f"{port} {check}")
            continue
        group = worst.setdefault((base, direction, check), {"bits": [], "difference": None})
        group["bits"].append(port)
        if flat_slack is None or model_slack is None:
            group["one_sided"] = port
            continue
        difference = (model_slack - flat_slack) * 1000.0
        if group["difference"] is None or abs(difference) > abs(group["difference"]):
            group.update(difference=difference, port=port, flat=flat_slack, model=model_slack,
                         flat_arrival=flat_arrival, model_arrival=model_arrival)

    largest = 0.0
    for (base, direction, check), group in sorted(worst.items()):
        indices = sorted(split_bit(bit)[1] for bit in group["bits"] if split_bit(bit)[1] is not None)
        label = f"{base}[{indices[-1]}:{indices[0]}]" if indices else base
        name = f"timing {corner} {check} {label}"
        if "one_sided" in group:
            report.item(False, name, f"{group['one_sided']} is timed on one side only")
            continue
        difference = group["difference"]
        if abs(difference) > abs(largest):
            largest = difference
        detail = (f"slack model {group['model']:+.3f} ns, flat {group['flat']:+.3f} ns, model-flat "
                  f"{difference:+.1f} ps at {group['port']}")
        if direction == "output":
            detail += (f"; clock to output {group['model_arrival']:.3f} ns in the model, "
                       f"{group['flat_arrival']:.3f} ns flat")
        report.item(-pessimistic_ps <= difference <= optimistic_ps, name, detail)
    report.item(True, f"timing {corner} untimed",
                f"{len(untimed)} port checks without a path on either side ({', '.join(untimed[:6])}"
                f"{' ...' if len(untimed) > 6 else ''})")
    return largest


def port_group(port, direction, groups):
    """The label of the group that holds a port bit, or None."""
    base = split_bit(port)[0]
    for label, patterns in groups:
        for pattern in patterns:
            wanted, _, name = pattern.rpartition(":")
            if (not wanted or wanted == direction) and fnmatch.fnmatchcase(base, name):
                return label
    return None


def compare_signoff(report, corner, views, signoff, groups, exempt, limit_ps):
    """The top's timing of the views against sign-off's port slack, by port group.

    The group's worst slack in the views must lie within the limit of
    sign-off's either way, no port may be kinder in the views than at
    sign-off by more than the limit, and no port may show negative slack in
    the views. A port that the views make less kind by more than the limit
    costs margin only, and is noted. Gives a row for each group and check,
    with the worst slack on each side.
    """
    found = defaultdict(list)
    untimed = []
    for key in sorted(set(views) | set(signoff)):
        port, check = key
        if split_bit(port)[0] in exempt:
            continue
        direction = (views.get(key) or signoff.get(key))[0]
        view_slack = views[key][1] if key in views else None
        signoff_slack = signoff[key][1] if key in signoff else None
        if view_slack is None and signoff_slack is None:
            untimed.append(f"{port} {check}")
            continue
        label = port_group(port, direction, groups)
        if label is None:
            report.item(False, f"signoff {corner} {check} {port}", "timed, but in no port group")
            continue
        found[(label, check)].append((port, view_slack, signoff_slack))

    rows = []
    for label, patterns in groups:
        for check in ("setup", "hold"):
            name = f"signoff {corner} {check} {label}"
            bits = found.get((label, check), [])
            if not bits:
                report.item(False, name, "no port of the group is timed")
                continue
            problems = []
            one_sided = [port for port, view, other in bits if view is None or other is None]
            if one_sided:
                problems.append(f"{', '.join(one_sided[:4])} timed on one side only")
            timed = [(port, view, other) for port, view, other in bits if view is not None and other is not None]
            worst_view = min((view for port, view, other in timed), default=None)
            worst_signoff = min((other for port, view, other in timed), default=None)
            largest = max(timed, key=lambda bit: abs(bit[1] - bit[2]), default=None)
            negative = [port for port, view, other in timed if view < 0]
            if negative:
                problems.append(f"negative slack in the views at {', '.join(negative[:4])}")
            difference = None
            notes = ""
            if largest:
                difference = (largest[1] - largest[2]) * 1000.0
                group_difference = (worst_view - worst_signoff) * 1000.0
                if abs(group_difference) > limit_ps:
                    problems.append(f"the group's worst slack is {worst_view:+.3f} ns in the views and "
                                    f"{worst_signoff:+.3f} ns at sign-off, {group_difference:+.1f} ps")
                kindest = max(timed, key=lambda bit: bit[1] - bit[2])
                kinder_ps = (kindest[1] - kindest[2]) * 1000.0
                if kinder_ps > limit_ps:
                    problems.append(f"{kindest[0]} is {kindest[1]:+.3f} ns in the views and {kindest[2]:+.3f} ns "
                                    f"at sign-off, {kinder_ps:+.1f} ps kinder")
                if difference < -limit_ps:
                    notes = (f"; note: {largest[0]} is {-difference:.1f} ps less kind in the views than at "
                             f"sign-off, which costs margin only")
            detail = (f"views {worst_view:+.3f} ns, sign-off {worst_signoff:+.3f} ns; largest difference "
                      f"{difference:+.1f} ps at {largest[0]} ({len(timed)} ports){notes}") if timed else "nothing timed"
            report.item(not problems, name, "; ".join(problems) + f" ({detail})" if problems else detail)
            rows.append({"group": label, "corner": corner, "check": check, "views_ns": worst_view,
                         "signoff_ns": worst_signoff,
                         "difference_ps": None if worst_view is None else (worst_view - worst_signoff) * 1000.0,
                         "largest_ps": difference, "largest_port": largest[0] if largest else None,
                         "ports": len(timed), "passed": not problems})
    report.item(True, f"signoff {corner} untimed",
                f"{len(untimed)} port checks without a path on either side ({', '.join(untimed[:6])}"
                f"{' ...' if len(untimed) > 6 else ''})")
    return rows


def print_port_table(rows):
    print("INFO  views against sign-off by port group: worst slack in ns, views-sign-off in ps")
    print(f"INFO  {'ports':<24} {'corner':<6} {'check':<5} {'views':>8} {'sign-off':>8} {'diff':>7} "
          f"{'largest':>8}  port")
    def number(value, width, digits):
        return f"{'none':>{width}}" if value is None else f"{value:>+{width}.{digits}f}"

    for row in rows:
        print(f"INFO  {row['group']:<24} {row['corner']:<6} {row['check']:<5} {number(row['views_ns'], 8, 3)} "
              f"{number(row['signoff_ns'], 8, 3)} {number(row['difference_ps'], 7, 1)} "
              f"{number(row['largest_ps'], 8, 1)}  {row['largest_port']}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the RTL and the routed block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-models", nargs="+", default=[])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist, with physical cells")
    parser.add_argument("--timing-netlist", required=True, help="routed netlist without physical cells")
    parser.add_argument("--sdc", nargs=3, action="append", metavar=("MODE", "CORNER", "FILE"), required=True,
                        help="hand-off SDC of one mode and corner")
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar="NAME MODEL SPEF LIBERTY", help="corner name, model, SPEF and cell Liberty")
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--reset", nargs=2, action="append", default=[], metavar=("PORT", "CLOCK"))
    parser.add_argument("--optimistic-ps", type=float, required=True,
                        help="largest model slack over the flat slack")
    parser.add_argument("--pessimistic-ps", type=float, required=True,
                        help="largest model slack under the flat slack")
    parser.add_argument("--signoff-sdc", required=True, help="the release's own SDC, as sign-off reads it")
    parser.add_argument("--sdc-procs", required=True, help="arrival procedures that sign-off sources first")
    parser.add_argument("--port-group", nargs="+", action="append", required=True, metavar="LABEL PATTERN",
                        help="label and port name patterns, each with an optional input: or output:")
    parser.add_argument("--signoff-ps", type=float, required=True,
                        help="largest difference between the views' and sign-off's worst port slack of a group, and largest excess of the views' over sign-off's at a port")
    parser.add_argument("--arrival-ps", type=float, required=True,
                        help="largest difference between a folded arrival and sign-off's")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    started = time.time()
    corners = {}
    for entry in arguments.corner:
        if len(entry) < 4:
            parser.error(f"--corner {' '.join(entry)}: name, model, SPEF and at least one Liberty file")
        corners[entry[0]] = {"model": entry[1], "spef": entry[2], "liberty": entry[3:]}
    for entry in arguments.port_group:
        if len(entry) < 2:
            parser.error(f"--port-group {' '.join(entry)}: a label and at least one pattern")
    arguments.port_group = [(entry[0], entry[1:]) for entry in arguments.port_group]
    modes = defaultdict(dict)
    for mode, corner, path in arguments.sdc:
        if corner not in corners:
            parser.error(f"--sdc {mode} {corner}: no --corner {corner}")
        if corner in modes[mode]:
            parser.error(f"--sdc {mode} {corner} is given twice")
        modes[mode][corner] = path
    if "func" not in modes:
        parser.error("--sdc func CORNER FILE is needed")
    for mode, files in modes.items():
        if set(files) != set(corners):
            parser.error(f"--sdc {mode} needs a file for every corner ({', '.join(corners)})")

    try:
        # Files
        files = [arguments.lef, arguments.netlist, arguments.timing_netlist, arguments.routed_def,
                 arguments.tech_lef, *arguments.cell_lefs, arguments.signoff_sdc, arguments.sdc_procs, *arguments.rtl,
                 *arguments.rtl_models]
        files += [path for mode in modes.values() for path in mode.values()]
        for corner in corners.values():
            files += [corner["model"], corner["spef"], *corner["liberty"]]
        missing = [path for path in files if not Path(path).is_file() or Path(path).stat().st_size == 0]
        report.item(not missing, "files", f"missing or empty: {' '.join(missing)}" if missing
                    else f"{len(files)} files present")
        if missing:
            raise CheckError("views are missing")

        # RTL
        ports = rtl_ports(arguments.top, arguments.rtl, arguments.rtl_models, work)
        expected = rtl_bits(ports)
        report.item(True, "ports rtl", f"{len(ports)} ports, {len(expected)} bits, from {arguments.top}")

        # Abstract and models
        views, warnings, seconds = run_session("openroad", "views", {
            "CHECK_TOP": arguments.top, "CHECK_TECH_LEF": arguments.tech_lef, "CHECK_LEF": arguments.lef,
            "CHECK_MODELS": " ".join(f"{name} {corner['model']}" for name, corner in corners.items()),
        }, work / "views.log")
        lef_pins = {}
        obstructions = defaultdict(list)
        size = None
        liberty_pins = defaultdict(dict)
        for words in views:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "LEF_PIN":
                lef_pins[words[1]] = (words[2].lower(), words[3], words[4:])
            elif words[0] == "LEF_OBS":
                obstructions[words[1]].append([float(value) for value in words[2:6]])
            elif words[0] == "LIB_PIN":
                liberty_pins[words[1]][words[2]] = words[3]
        if size is None or not lef_pins:
            raise CheckError(f"{arguments.lef}: no outline or pins read")

        outline, grid_layers = def_outline_and_grid(arguments.routed_def)
        report.item(all(abs(a - b) < 0.001 for a, b in zip(size, outline)), "lef outline",
                    f"{size[0]:.2f} x {size[1]:.2f} um, routed die {outline[0]:.2f} x {outline[1]:.2f} um")

        signals = {name: direction for name, (direction, use, layers) in lef_pins.items()
                   if use not in ("POWER", "GROUND")}
        compare_ports(report, "lef", expected, signals)

        for use in ("POWER", "GROUND"):
            pins = {name: layers for name, (direction, kind, layers) in lef_pins.items() if kind == use}
            good = pins and all(arguments.supply_layer in layers for layers in pins.values())
            report.item(bool(good), f"lef supply {use.lower()}",
                        ", ".join(f"{name} on {' '.join(layers)}" for name, layers in pins.items())
                        if pins else "no pin")

        needed = sorted(set(arguments.obs_layers) | grid_layers)
        for layer in needed:
            boxes = obstructions.get(layer, [])
            whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes)
            why = "signal layer" if layer in arguments.obs_layers else ""
            why += (" and " if why else "") + "supply grid" if layer in grid_layers else ""
            report.item(bool(boxes), f"lef obstruction {layer}",
                        f"{why}, {len(boxes)} rectangles{', whole die' if whole else ''}" if boxes
                        else f"{why}, no obstruction")

        for name in corners:
            if not liberty_pins.get(name):
                report.item(False, f"ports liberty {name}", "no pins of the cell read")
            else:
                compare_ports(report, f"liberty {name}", expected, liberty_pins[name])

        # Netlists and constraints, each read alone
        design = json.loads(Path(arguments.design).read_text())
        periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        for netlist, mode in ((arguments.netlist, "func"), (arguments.timing_netlist, "shift")):
            if mode not in modes:
                continue
            for name, corner in corners.items():
                sdc = modes[mode][name]
                check_sdc_text(report, f"{mode} {name}", Path(sdc))
                views, warnings, seconds = run_session("sta", "netlist", {
                    "CHECK_TOP": arguments.top, "CHECK_LIBERTY": " ".join(corner["liberty"]),
                    "CHECK_NETLIST": netlist, "CHECK_SDC": sdc,
                }, work / f"netlist_{mode}_{name}.log")
                found = {words[1]: words[2] for words in views if words[0] == "NET_PORT"}
                compare_ports(report, f"netlist {Path(netlist).name} {name}", expected, found)
                clocks = {words[1]: float(words[2]) for words in views if words[0] == "SDC_CLOCK"}
                if mode == "func":
                    # A period may sit up to 1 ps inside the design's, as the
                    # grade's does to keep axi_clk at exactly two core periods
                    good = set(clocks) == set(periods) and all(
                        0.0 <= periods[clock] - clocks[clock] < 0.001 for clock in clocks)
                    detail = f"clocks {clocks}, design file {periods}"
                else:
                    good = set(clocks) == set(periods)
                    detail = f"clocks {clocks}"
                report.item(good and not warnings, f"sdc {mode} {name} read alone",
                            f"{detail}; {len(warnings)} warnings {warnings[:2]}, {seconds:.0f} s on "
                            f"{Path(netlist).name}")
        for mode, files in modes.items():
            compare_budgets(report, mode, files)

        # Boundary timing
        resets = dict(arguments.reset)
        ports_line = ", ".join(f".{name}({name})" for name in ports)
        declarations = "\n".join(f"  {direction} {'' if msb == lsb == 0 else f'[{msb}:{lsb}] '}{name};"
                                 for name, (direction, msb, lsb) in ports.items())
        wrapper = work / "wrapper.v"
        wrapper.write_text(f"module {arguments.top}_wrapper ({', '.join(ports)});\n{declarations}\n"
                           f"  {arguments.top} u_{arguments.top} ({ports_line});\nendmodule\n")

        largest = {}
        rows = []
        for name, corner in corners.items():
            text, removed = check_copy(Path(modes["func"][name]), resets, drivers=False)
            check_sdc = work / f"func_{name}_check.sdc"
            check_sdc.write_text(text)
            report.item(True, f"sdc {name} timing copy", f"taken out {removed}; resets {', '.join(resets)} "
                                                         "timed for recovery against their clocks")

            # Model against flat, on the same constraints without drivers
            flat_views, warnings, flat_seconds = run_session("sta", "flat", {
                "CHECK_TOP": arguments.top, "CHECK_LIBERTY": " ".join(corner["liberty"]),
                "CHECK_NETLIST": arguments.netlist, "CHECK_SDC": str(check_sdc), "CHECK_SPEF": corner["spef"],
            }, work / f"flat_{name}.log")
            report.item(not warnings, f"timing {name} flat session",
                        f"{len(warnings)} warnings {warnings[:2]}, {flat_seconds:.0f} s")
            flat = read_slacks(flat_views, f"flat {name}")
            views, warnings, model_seconds = run_session("sta", "model", {
                "CHECK_TOP": arguments.top, "CHECK_WRAPPER": f"{arguments.top}_wrapper",
                "CHECK_LIBERTY": corner["model"], "CHECK_NETLIST": str(wrapper), "CHECK_SDC": str(check_sdc),
            }, work / f"model_{name}.log")
            report.item(not warnings, f"timing {name} model session",
                        f"{len(warnings)} warnings {warnings[:2]}, {model_seconds:.0f} s")
            model = read_slacks(views, f"model {name}")
            largest[name] = compare_timing(report, name, flat, model, arguments.optimistic_ps,
                                           arguments.pessimistic_ps)
            compare_periods(report, name, flat_views, corner["model"], arguments.top,
                            arguments.optimistic_ps, arguments.pessimistic_ps)

            # Sign-off's port slack, from the release's own SDC. The shift
            # files' arrivals are measured here too, since the modes differ
            # only in periods and in case values that select no clock path.
            corner_files = {mode: files[name] for mode, files in modes.items()}
            references = {(clock, pin) for path in corner_files.values()
                          for clock, (pin, *_) in sdc_references(path).items()}
            signoff_views, warnings, signoff_seconds = run_session("openroad", "signoff", {
                "CHECK_TOP": arguments.top, "CHECK_LIBERTY": " ".join(corner["liberty"]),
                "CHECK_LEFS": " ".join([arguments.tech_lef, *arguments.cell_lefs]),
                "CHECK_NETLIST": arguments.netlist, "CHECK_SPEF": corner["spef"], "CHECK_MODE": "func",
                "CHECK_SDC": arguments.signoff_sdc, "CHECK_SDC_PROCS": arguments.sdc_procs,
                "CHECK_WRITTEN": str(work / f"signoff_{name}_written.sdc"),
                "CHECK_REFERENCES": " ".join(f"{clock} {pin}" for clock, pin in sorted(references)),
            }, work / f"signoff_{name}.log")
            report.item(not warnings, f"signoff {name} session",
                        f"{len(warnings)} warnings {warnings[:2]}, {signoff_seconds:.0f} s")
            signoff = read_slacks(signoff_views, f"sign-off {name}")
            compare_references(report, name, signoff_views, corner_files, arguments.arrival_ps)

            # The top's timing of the views. Every input keeps its driver, the
            # clock pins' too, since the models were written without any and
            # the folded arrivals hold the clock driver's delay.
            text, removed = check_copy(Path(modes["func"][name]), resets, drivers=True)
            top_sdc = work / f"func_{name}_top.sdc"
            top_sdc.write_text(text)
            views, warnings, top_seconds = run_session("sta", "model", {
                "CHECK_TOP": arguments.top, "CHECK_WRAPPER": f"{arguments.top}_wrapper",
                "CHECK_LIBERTY": " ".join([corner["model"], *corner["liberty"]]), "CHECK_NETLIST": str(wrapper),
                "CHECK_SDC": str(top_sdc),
            }, work / f"top_{name}.log")
            report.item(not warnings, f"signoff {name} views session",
                        f"{len(warnings)} warnings {warnings[:2]}, {top_seconds:.0f} s")
            top = read_slacks(views, f"views {name}")
            rows += compare_signoff(report, name, top, signoff, arguments.port_group, set(resets),
                                    arguments.signoff_ps)

        for name, value in largest.items():
            print(f"INFO  largest slack difference at {name}: model-flat {value:+.1f} ps (allowed "
                  f"{-arguments.pessimistic_ps:+.0f} to {arguments.optimistic_ps:+.0f} ps)")
        print_port_table(rows)
        (work / "port_slack.json").write_text(json.dumps(
            {"limit_ps": arguments.signoff_ps, "groups": [label for label, patterns in arguments.port_group],
             "rows": rows}, indent=1) + "\n")

    except CheckError as error:
        report.item(False, "check", str(error))

    print(f"SUMMARY  {report.passed} passed, {report.failed} failed, {time.time() - started:.0f} s")
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
