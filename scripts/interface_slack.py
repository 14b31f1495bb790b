#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
HOLD_TARGET_NS = 0.030

# name, direction, port pattern, port count
INTERFACES = (
    ("drive in", "input", r"drv_(valid|chain\[\d+\]|data\[\d+\])", 67),
    ("observation in", "input", r"obs_(valid|data\[\d+\])", 29),
    ("probe out", "output", r"prb_(en|data\[\d+\])", 17),
    ("ring in", "input", r"ring_in_(valid|data\[\d+\])", 65),
    ("ring out", "output", r"ring_out_(valid|data\[\d+\])", 65),
    ("rst_n", "input", r"rst_n", 1),
    ("ring_rst_n", "input", r"ring_rst_n", 1),
    ("scan in", "input", r"scan_in\[\d+\]", 8),
    ("scan out", "output", r"scan_out\[\d+\]", 8),
)
CHECKS = {"setup": "max", "recovery": "max", "output setup": "max",
          "hold": "min", "removal": "min", "output hold": "min"}
PLAIN_CHECKS = {"setup", "hold", "output setup", "output hold"}
GRADE = "130 MHz grade"
LOW_POWER = "Low-power revision"
DERIVATIVE = "128-bin derivative"
COMPACT = "Compact revision"
IN_TEXT = {GRADE: GRADE, LOW_POWER: "low-power revision", DERIVATIVE: DERIVATIVE, COMPACT: "compact revision"}
# parts with an outline and pins of their own, whose budgets are held to their own limits
OWN_OUTLINE = (DERIVATIVE, COMPACT)
SIDE_NAMES = {"max": "setup", "min": "hold"}
BOUND_NAMES = {"max": "maximum", "min": "minimum"}
# a spare flop that a metal fix puts on a clock is on no scan chain
SPARE = re.compile(r"spare_g\d+_")


class Failure(Exception):
    pass


class Timing:
    def __init__(self):
        self.clocks = []
        self.periods = {}
        self.ports = {}
        self.slacks = []
        self.delays = {}
        self.max_delays = {}
        self.false_paths = {}
        self.sinks = {}
        self.sink_pins = {}
        self.references = {}
        self.worst = {}


def ports_in(text):
    return re.findall(r"ports:([^\s{}]+)", text)


def option(fields, name):
    return fields[fields.index(name) + 1] if name in fields else ""


def read_sdc_row(timing, fields):
    command = fields[1]
    if command in ("set_input_delay", "set_output_delay"):
        value = float(fields[2])
        clock = option(fields, "-clock").removeprefix("clocks:")
        sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
        for port in ports_in(fields[-1]):
            for side in sides:
                timing.delays[port, side] = (value, clock)
    elif command == "set_max_delay":
        for port in ports_in(option(fields, "-from")):
            timing.max_delays[port] = float(fields[-1])
    elif command == "set_false_path":
        sides = [side for side, flag in (("max", "-setup"), ("min", "-hold")) if flag in fields] or ["max", "min"]
        for port in ports_in(option(fields, "-from")):
            timing.false_paths.setdefault(port, set()).update(sides)


def read_timing(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    timing = Timing()
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: a row after the end row")
            if not re.fullmatch(r"[a-z_]+", kind):
                raise Failure(f"{where}: unparsed line")
            try:
                if kind == "port":
                    name, direction, constant, clock = fields[1], fields[2], fields[4], fields[5]
                    if direction not in ("input", "output", "inout") or {constant, clock} - {"0", "1"}:
                        raise ValueError
                    timing.ports[name] = (direction, constant == "1", clock == "1")
                elif kind == "slack":
                    side, check, on_port, slack, endpoint, startpoint = fields[1:]
                    if CHECKS.get(check) != side or on_port not in ("0", "1"):
                        raise ValueError
                    timing.slacks.append((side, check, on_port == "1", float(slack), endpoint, startpoint))
                elif kind == "sdc":
                    read_sdc_row(timing, fields)
                elif kind == "clock":
                    timing.periods[fields[1]] = float(fields[2])
                    timing.clocks.append(fields[1])
                elif kind == "sink":
                    timing.sinks.setdefault(fields[1], []).append(float(fields[3]))
                    timing.sink_pins.setdefault(fields[1], []).append(fields[2])
                elif kind == "reference":
                    timing.references[fields[1]] = (fields[2], float(fields[3]))
                elif kind == "worst":
                    if fields[1] not in ("max", "min"):
                        raise ValueError
                    timing.worst[fields[1]] = float(fields[2])
                elif kind == "end":
                    ended = True
            except (ValueError, IndexError):
                raise Failure(f"{where}: unparsed {kind} row") from None
    if not ended:
        raise Failure(f"{path}: no end row, so the file is cut short")
    if set(timing.worst) != {"max", "min"} or not timing.clocks:
        raise Failure(f"{path}: no clock rows, or no worst setup or hold row")
    return timing


def corner_folder(mode_folder, corner):
    found = sorted(mode_folder.glob(f"{corner}_*"))
    if len(found) != 1:
        raise Failure(f"{mode_folder}: expected one {corner} corner, found {len(found)}")
    return found[0]


# sign-off records a digest of every input; the commit given is only trusted if its sources match them
def check_sources(inputs, folder, source):
    for name, digest in inputs.items():
        if name.startswith("build/"):
            continue
        path = source / name
        if not path.is_file():
            raise Failure(f"{folder}: input {name} is not in {source}")
        if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise Failure(f"{folder}: {name} differs from the file that this sign-off read")


def read_log_value(path, label, unit):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    match = re.search(rf"^{label}\s*:\s*(\S+) {unit}$", path.read_text(), re.M)
    if not match:
        raise Failure(f"{path}: no '{label}' line")
    return float(match.group(1))


# sign-off records no digest of the limits files, so the file given is taken as it stands
def read_limit(path):
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: no IR drop limit ({error})") from None


# each entry as (name, modes or None for all, value), where a port's value maps input and output to (-min, -max)
def read_budgets(path):
    try:
        timing = tomllib.loads(path.read_text())["timing"]
        clocks = [(entry["name"], entry.get("modes"), float(entry["period_ns"])) for entry in timing["clock"]]
        ports = [(entry["name"], entry.get("modes"),
                  {key.removesuffix("_ns"): (float(entry[key][0]), float(entry[key][1]))
                   for key in ("input_ns", "output_ns") if key in entry}) for entry in timing["port"]]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"{path}: no clock periods or port budgets ({error})") from None
    return clocks, ports


def applying(entries, name, mode):
    return [(pattern, value) for pattern, modes, value in entries
            if fnmatch.fnmatchcase(name, pattern) and (modes is None or mode in modes)]


# an entry of the clock's own name wins over "*"
def limit_period(clocks, clock, mode, path):
    found = applying(clocks, clock, mode)
    if not found:
        raise Failure(f"{path}: no period for {clock} in {mode}")
    named = [value for pattern, value in found if pattern != "*"]
    return (named or [value for _, value in found])[0]


# every entry that matches can only tighten "*", so the budget is the latest -max and the earliest -min among them
def limit_delay(ports, port, direction, mode, side, path):
    found = [value[direction] for _, value in applying(ports, port, mode) if direction in value]
    if not found:
        raise Failure(f"{path}: no {direction} budget for {port} in {mode}")
    return max(high for _, high in found) if side == "max" else min(low for low, _ in found)


# the derivative's outline and pins are its own, so its port delays and clock periods must be those of its limits
def match_limits(run, limits, path):
    clocks, ports = limits
    for (mode, corner), timing in run["timing"].items():
        where = f"{run['name']} {mode} {corner}"
        for clock in timing.clocks:
            period = limit_period(clocks, clock, mode, path)
            if timing.periods[clock] != period:
                raise Failure(f"{where}: {clock} has a period of {describe(timing.periods[clock])} ns, "
                              f"{path} gives {describe(period)}")
        for port, (direction, constant, clock) in sorted(timing.ports.items()):
            if constant or clock:
                continue
            for side in ("max", "min"):
                expected = limit_delay(ports, port, direction, mode, side, path)
                if (port, side) not in timing.delays:
                    raise Failure(f"{where}: {port} has no {BOUND_NAMES[side]} {direction} delay")
                value = timing.delays[port, side][0]
                if value != expected:
                    raise Failure(f"{where}: {port} has a {BOUND_NAMES[side]} {direction} delay of "
                                  f"{describe(value)} ns, {path} gives {describe(expected)}")


def read_run(folder, source):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"{report_path}: missing")
    try:
        report = json.loads(report_path.read_text())
        name, verdict, inputs = report["name"], report["verdict"], report["inputs"]
    except (ValueError, KeyError):
        raise Failure(f"{report_path}: unparsed, or without name, verdict and inputs") from None
    check_sources(inputs, folder, source)
    timing = {(mode, corner): read_timing(corner_folder(folder / "timing" / mode, corner) / "sta.tsv")
              for mode in MODES for corner in CORNERS}
    supply = read_log_value(folder / "ir" / "VDD.log", "Supply voltage", "V")
    power = read_log_value(folder / "ir" / "VDD.log", "Total power", "W")
    drops = {net: read_log_value(folder / "ir" / f"{net}.log", "Worstcase IR drop", "V") for net in ("VDD", "VSS")}
    return {"name": name, "verdict": verdict, "timing": timing, "supply": supply, "power": power, "drops": drops}


def read_chains(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise Failure(f"{path}: no header line")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: unparsed line")
        chain, clock, flops, first, last = fields
        chains.append((int(chain), clock, int(flops), first.replace("\\", ""), last.replace("\\", "")))
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


# the report must be of the layout that sign-off read: each chain's ends are the flops on its scan ports
def match_chains(chains, run, path):
    for (mode, corner), timing in run["timing"].items():
        where = f"{path} against {run['name']} {mode} {corner}"
        for clock in timing.clocks:
            flops = sum(chain[2] for chain in chains if chain[1] == clock)
            registers = [pin for pin in timing.sink_pins.get(clock, ()) if not SPARE.match(pin)]
            if flops != len(registers):
                raise Failure(f"{where}: {flops} flops on {clock} chains, {len(registers)} registers besides spares")
        ends = {(row[5], row[4].rsplit("/", 1)[0]) for row in timing.slacks}
        ends |= {(row[4], row[5].rsplit("/", 1)[0]) for row in timing.slacks if row[2]}
        for chain, clock, flops, first, last in chains:
            if (f"scan_in[{chain}]", first) not in ends or (f"scan_out[{chain}]", last) not in ends:
                raise Failure(f"{where}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")


def interface_ports(timing, label, direction, pattern, count, where):
    ports = [name for name in timing.ports if re.fullmatch(pattern, name)]
    if len(ports) != count:
        raise Failure(f"{where}: {label} has {len(ports)} ports, expected {count}")
    for port in ports:
        if timing.ports[port][0] != direction:
            raise Failure(f"{where}: {port} is not an {direction}")
    return ports


def check_coverage(timing, where):
    for name, (direction, constant, clock) in timing.ports.items():
        if clock or constant:
            continue
        if not any(re.fullmatch(pattern, name) for _, _, pattern, _ in INTERFACES):
            raise Failure(f"{where}: port {name} belongs to no interface")


# with per_period, a maximum delay of one clk period counts as the period, whatever the period of the run
def budget(timing, part, per_period):
    values = getattr(timing, part)
    if part != "max_delays" or not per_period:
        return values
    return {port: "clk" if value == timing.periods.get("clk") else value for port, value in values.items()}


# metal revision 1 must keep the drive bus revision's ports and every port constraint in each mode and corner,
# the low-power revision metal revision 1's, and the grade metal revision 1's but for bounds of one clk period
def match_budgets(metal, revision, per_period=False):
    for (mode, corner), timing in metal["timing"].items():
        earlier = revision["timing"][mode, corner]
        where = f"{metal['name']} {mode} {corner}"
        for part in ("ports", "delays", "max_delays", "false_paths"):
            ours, theirs = budget(timing, part, per_period), budget(earlier, part, per_period)
            changed = sorted((key for key in ours.keys() | theirs.keys() if ours.get(key) != theirs.get(key)), key=str)
            if changed:
                raise Failure(f"{where}: {part.replace('_', ' ')} differ from {revision['name']}'s, "
                              f"first at {changed[0]}")


def no_path_reason(timing, ports, side):
    if all(timing.ports[port][1] for port in ports):
        return "the ports are held by set_case_analysis"
    if all(side in timing.false_paths.get(port, ()) for port in ports):
        return f"set_false_path -{SIDE_NAMES[side]} cuts it"
    return None


def describe(value):
    return f"{value:g}"


def interface_row(run, mode, label, direction, pattern, count):
    budgets, clocks, notes = set(), set(), []
    cells = {"max": [], "min": []}
    checks = {"max": set(), "min": set()}
    reasons = {}
    for corner in CORNERS:
        timing = run["timing"][mode, corner]
        where = f"{run['name']} {mode} {corner}"
        check_coverage(timing, where)
        ports = interface_ports(timing, label, direction, pattern, count, where)
        for port in ports:
            if (port, "max") not in timing.delays:
                raise Failure(f"{where}: {port} has no maximum {direction} delay")
            value, clock = timing.delays[port, "max"]
            budgets.add(value)
            clocks.add(clock)
        names = set(ports)
        for side in ("max", "min"):
            rows = [row for row in timing.slacks if row[0] == side and (
                row[5] in names if direction == "input" else row[2] and row[4] in names)]
            if rows:
                cells[side].append(f"{min(row[3] for row in rows):+.3f}")
                checks[side].update(row[1] for row in rows)
                continue
            reason = no_path_reason(timing, ports, side)
            if reason is None:
                raise Failure(f"{where}: no {SIDE_NAMES[side]} rows for {label}")
            cells[side].append("no path")
            reasons[side] = reason
        for port in ports:
            if port in timing.max_delays:
                notes.append(f"set_max_delay {describe(timing.max_delays[port])} ns from {port}.")
    for side in ("max", "min"):
        unusual = sorted(checks[side] - PLAIN_CHECKS)
        if unusual:
            verb = "are" if checks[side] <= set(unusual) else "include"
            notes.append(f"{SIDE_NAMES[side].capitalize()} checks {verb} {' and '.join(unusual)}.")
        if side in reasons:
            notes.append(f"{SIDE_NAMES[side].capitalize()} has no path, {reasons[side]}.")
    budget = ", ".join(describe(value) for value in sorted(budgets))
    note = " ".join(dict.fromkeys(notes))
    return [label, mode, ", ".join(sorted(clocks)), budget, *cells["max"], *cells["min"], note]


def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule, *(line(cells) for cells in rows), rule]
    return "\n".join([f".. table:: {caption}", "", *("   " + item for item in body), ""])


def listed(items):
    return " and ".join(items) if len(items) < 3 else f"{', '.join(items[:-1])} and {items[-1]}"


def origin(runs, commit):
    names = listed([f"``{run['name']}`` (verdict {run['verdict']})" for _, run in runs])
    return f"sign-off {'runs' if len(runs) > 1 else 'run'} {names} on the sources of commit {commit}"


# the maximum delays that differ from the earlier run's, which match_budgets allows only for one clk period
def period_bounds(run, earlier):
    found = set()
    for (mode, corner), timing in run["timing"].items():
        before = earlier["timing"][mode, corner].max_delays
        found |= {(port, mode) for port, value in timing.max_delays.items() if value != before.get(port)}
    return sorted(found)


def slack_part(runs, commit):
    parts = []
    titles = dict(runs)
    for title, run in runs:
        if title == "Metal revision 1":
            parts.append("Metal revision 1 has the drive bus revision's pins and budgets. Its ports, port delays and "
                         "port exceptions are the same as that revision's in every mode and corner.\n")
        if title in (GRADE, LOW_POWER):
            bounds = period_bounds(run, titles["Metal revision 1"])
            period = describe(run["timing"]["func", "slow"].periods["clk"])
            text = (f"The {IN_TEXT[title]} has metal revision 1's pins and budgets, with clk at {period} ns. Its "
                    "ports, port delays and port exceptions are the same as that revision's in every mode and corner")
            if bounds:
                text += (f", but for the maximum delay {listed([f'from {port} in {mode}' for port, mode in bounds])}, "
                         "which is one clk period in both")
            parts.append(text + ".\n")
        if title in OWN_OUTLINE:
            period = describe(run["timing"]["func", "slow"].periods["clk"])
            parts.append(f"The {IN_TEXT[title]} has an outline and pins of its own, so its budgets are held to its own "
                         "limits and not to metal revision 1's delays. Its port delays and clock periods are those of "
                         f"its limits in every mode and corner, with clk at {period} ns.\n")
        rows = [interface_row(run, mode, *interface) for interface in INTERFACES for mode in MODES]
        header = ["Interface", "Mode", "Clock", "Budget", *(f"Setup, {corner}" for corner in CORNERS),
                  *(f"Hold, {corner}" for corner in CORNERS), "Note"]
        caption = f"{title}: worst slack at each interface in ns, from the {origin([(title, run)], commit)}"
        parts.append(table(caption, header, rows))
    return "\n".join(parts)


def clock_part(runs, commit):
    rows = []
    for title, run in runs:
        for corner in CORNERS:
            timing = run["timing"]["func", corner]
            for clock in timing.clocks:
                arrivals = timing.sinks.get(clock)
                if not arrivals or clock not in timing.references:
                    raise Failure(f"{run['name']} func {corner}: no register arrivals of {clock}")
                rows.append([title, clock, corner, len(arrivals), f"{min(arrivals):.3f}",
                             f"{sum(arrivals) / len(arrivals):.3f}", f"{max(arrivals):.3f}",
                             f"{timing.references[clock][1]:.3f}"])
    header = ["Revision", "Clock", "Corner", "Registers", "Earliest", "Mean", "Latest", "Budgets count from"]
    caption = f"Clock arrival in ns at the register clock pins in func, from the {origin(runs, commit)}"
    return table(caption, header, rows)


# one limit for every run goes into the caption, and limits that differ into a column of their own
def supply_part(runs, commit, limits):
    shared = len(set(limits.values())) == 1
    rows = []
    for title, run in runs:
        limit = limits[title]
        for net, drop in run["drops"].items():
            share = 100 * drop / run["supply"]
            rows.append([title, net, *([] if shared else [f"{limit:g}"]), f"{1000 * run['power']:.1f}",
                         f"{1000 * drop:.3f}", f"{share:.3f}", f"{limit - share:.3f}",
                         f"{10 * (limit - share) * run['supply']:.1f}"])
    header = ["Revision", "Rail", *([] if shared else ["Limit (%)"]), "Power (mW)", "Block (mV)", "Block (%)",
              "Left for the top (%)", "Left for the top (mV)"]
    against = f"the {limits[runs[0][0]]:g}% limit" if shared else "the limit of each revision"
    return table(f"Static drop against {against}, from the {origin(runs, commit)}", header, rows)


def hold_part(runs, commit):
    rows = []
    for title, run in runs:
        for mode in MODES:
            worst = [run["timing"][mode, corner].worst["min"] for corner in CORNERS]
            rows.append([title, mode, *(f"{value:+.3f}" for value in worst),
                         f"{worst[-1] - HOLD_TARGET_NS:+.3f}"])
    header = ["Revision", "Mode", *CORNERS, f"Fast, against +{HOLD_TARGET_NS * 1000:.0f} ps"]
    return table(f"Worst hold slack of the block in ns, from the {origin(runs, commit)}", header, rows)


def scan_part(reports, commit):
    header = ["Chain", "Clock", "Flops", "Input", "Output"]
    parts = []
    for label, matched, report in reports:
        rows = [[chain, clock, flops, f"scan_in[{chain}]", f"scan_out[{chain}]"] for chain, clock, flops, _, _ in report]
        caption = f"Scan chains of {label} chain report, whose ends match the scan paths of the {origin(matched, commit)}"
        parts.append(table(caption, header, rows))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the interface slack and sign-off figures of all revisions.")
    parser.add_argument("--base", type=Path, required=True, help="sign-off folder of the base revision")
    parser.add_argument("--revision", type=Path, required=True, help="sign-off folder of the drive bus revision")
    parser.add_argument("--metal", type=Path, required=True, help="sign-off folder of metal revision 1")
    parser.add_argument("--grade", type=Path, help="sign-off folder of the 130 MHz grade")
    parser.add_argument("--grade-chains", type=Path, help="scan chain report of the grade's layout")
    parser.add_argument("--lp", type=Path, help="sign-off folder of the low-power revision")
    parser.add_argument("--lp-chains", type=Path, help="scan chain report of the low-power revision's layout")
    parser.add_argument("--lp-limits", type=Path, default=Path("signoff/dcal_lp.limits.toml"),
                        help="limits of the low-power revision, whose IR drop limit its rows take")
    parser.add_argument("--b128", type=Path, help="sign-off folder of the 128-bin derivative")
    parser.add_argument("--b128-chains", type=Path, help="scan chain report of the derivative's layout")
    parser.add_argument("--b128-limits", type=Path, default=Path("signoff/dcal_b128.limits.toml"),
                        help="limits of the derivative, which hold its budgets and give its IR drop limit")
    parser.add_argument("--compact", type=Path, help="sign-off folder of the compact revision")
    parser.add_argument("--compact-chains", type=Path, help="scan chain report of the compact revision's layout")
    parser.add_argument("--compact-limits", type=Path, default=Path("signoff/dcal_compact.limits.toml"),
                        help="limits of the compact revision, which hold its budgets and give its IR drop limit")
    parser.add_argument("--commit", required=True, help="commit whose sources the sign-off read")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain report of the signed-off layout")
    parser.add_argument("--limits", type=Path, default=Path("signoff/dcal.limits.toml"))
    parser.add_argument("--source", type=Path, default=Path("."), help="checkout that holds the sign-off inputs")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if bool(args.grade) != bool(args.grade_chains):
        parser.error("--grade and --grade-chains go together")
    if bool(args.lp) != bool(args.lp_chains):
        parser.error("--lp and --lp-chains go together")
    if bool(args.b128) != bool(args.b128_chains):
        parser.error("--b128 and --b128-chains go together")
    if bool(args.compact) != bool(args.compact_chains):
        parser.error("--compact and --compact-chains go together")

    try:
        limit = read_limit(args.limits)
        lp_limit = read_limit(args.lp_limits) if args.lp else None
        b128_limit = read_limit(args.b128_limits) if args.b128 else None
        b128_budgets = read_budgets(args.b128_limits) if args.b128 else None
        compact_limit = read_limit(args.compact_limits) if args.compact else None
        compact_budgets = read_budgets(args.compact_limits) if args.compact else None
        runs = [("Base revision", read_run(args.base, args.source)),
                ("Drive bus revision", read_run(args.revision, args.source)),
                ("Metal revision 1", read_run(args.metal, args.source))]
        match_budgets(runs[2][1], runs[1][1])

        # later layouts with chain reports of their own, all but the derivative on metal revision 1's pins
        later = []
        if args.grade:
            later.append((GRADE, args.grade, args.grade_chains, True))
        if args.lp:
            later.append((LOW_POWER, args.lp, args.lp_chains, False))
        if args.b128:
            later.append((DERIVATIVE, args.b128, args.b128_chains, False))
        if args.compact:
            later.append((COMPACT, args.compact, args.compact_chains, False))
        for title, folder, _, per_period in later:
            runs.append((title, read_run(folder, args.source)))
            if title == DERIVATIVE:
                match_limits(runs[-1][1], b128_budgets, args.b128_limits)
            elif title == COMPACT:
                match_limits(runs[-1][1], compact_budgets, args.compact_limits)
            else:
                match_budgets(runs[-1][1], runs[2][1], per_period=per_period)
        own_limits = {LOW_POWER: lp_limit, DERIVATIVE: b128_limit, COMPACT: compact_limit}
        limits = {title: own_limits.get(title, limit) for title, _ in runs}

        parts = {"slack": slack_part(runs, args.commit), "clocks": clock_part(runs, args.commit),
                 "supply": supply_part(runs, args.commit, limits), "hold": hold_part(runs, args.commit)}
        chains = read_chains(args.chains)
        released = runs[:3]
        for _, run in released:
            match_chains(chains, run, args.chains)
        reports = [("the layout's", released, chains)]
        for (title, _, path, _), (_, run) in zip(later, runs[3:]):
            own = read_chains(path)
            match_chains(own, run, path)
            reports.append((f"the {IN_TEXT[title]}'s", [(title, run)], own))
        parts["scan"] = scan_part(reports, args.commit)
    except Failure as failure:
        sys.exit(f"interface_slack: {failure}")

    names = listed([run["name"] for _, run in runs])
    text = [f".. Generated by scripts/interface_slack.py (make slack-note) from the sign-off runs {names}. "
            "Do not edit.", ""]
    # the integration notes take each part by its markers
    for name, body in parts.items():
        text += [f".. {name} begins", "", body, f".. {name} ends", ""]
    args.out.write_text("\n".join(text))


if __name__ == "__main__":
    main()
