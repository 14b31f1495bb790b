#!/usr/bin/env python3
"""Energy of each phase of the workload run beside the whole run's, from the layout tool's power tables.

The tool weighs a macro clock pin's energy by the product of the average probabilities of its
enables over the window, which undercounts a macro that is clocked mostly while it is enabled.
The macro clock pins are therefore also given from the edges counted in the bench, each at the
Liberty's energy for the port's state at that edge, and the corrected figures must add up.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import kind_of, read_netlist, read_power  # noqa: E402

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
EDGES = re.compile(r"^macro edges (\S+)((?: \d+){8})\s*$", re.M)


def read_windows(path):
    windows = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}: expected 'phase from to' in '{line.strip()}'")
        windows.append((fields[0], float(fields[1]), float(fields[2])))
    if not windows or windows[0][1] != 0 or windows[-1][2] != 0:
        sys.exit(f"{path}: the windows must start at 0 and the last must run to the end")
    for (name, _, end), (following, start, _) in zip(windows, windows[1:]):
        if end != start:
            sys.exit(f"{path}: {name} ends at {end} ns and {following} starts at {start} ns")
    return windows


def read_saif(path):
    """DURATION in ps and each net's (T1, TC), by full name."""
    duration = None
    nets = {}
    scope = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(DURATION"):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(TIMESCALE") and stripped.replace(" ", "") != "(TIMESCALE1ps)":
            sys.exit(f"{path}: the time unit must be 1 ps, not {stripped}")
        elif stripped.startswith("(INSTANCE"):
            scope.append(stripped.split(None, 1)[1])
        elif stripped.startswith("(NET"):
            scope.append(None)
        elif stripped == ")":
            if scope:
                scope.pop()
        else:
            match = NET.match(line)
            if match:
                path_name = "/".join(name for name in scope if name) + "/" + match.group(1)
                nets[path_name] = (int(match.group(3)), int(match.group(4)))
    if duration is None or not nets:
        sys.exit(f"{path}: no DURATION or no net")
    return duration, nets


def read_edges(path):
    """Rising clock edges of each macro port by state (enable, write, read), as the bench counted them."""
    edges = {}
    for name, counts in EDGES.findall(open(path).read()):
        edges[name.replace("\\", "")] = [int(count) for count in counts.split()]
    if not edges:
        sys.exit(f"{path}: no macro edge counts")
    return edges


def clock_energies(path):
    """Energy in joules of a rising clock edge of each port, A and B, in each of the eight states."""
    text = open(path).read()
    if "1e-12 * J/toggle" not in text:
        sys.exit(f"{path}: internal power is not given in pJ a toggle")
    master = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    energies = {}
    for port in "AB":
        pin = re.search(r"pin\s*\(\s*" + port + r"_CLK\s*\)\s*\{", text)
        if not pin:
            continue
        depth, position = 1, pin.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[pin.end():position]
        groups = re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?\}\s*)\s*\}", body, re.S)
        if not groups:
            sys.exit(f"{path}: no internal power on {port}_CLK")
        states = []
        for state in range(8):
            values = {f"{port}_MEN": bool(state & 4), f"{port}_WEN": bool(state & 2), f"{port}_REN": bool(state & 1)}
            energy = 0.0
            for group in groups:
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
                rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.e]+)", group)
                fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.e]+)", group)
                if not rise or not fall:
                    sys.exit(f"{path}: {port}_CLK has power that is not a scalar")
                if when:
                    expression = when.group(1).replace("!", " not ").replace("&", " and ").replace("|", " or ")
                    if not eval(expression, {"__builtins__": {}}, values):
                        continue
                energy += (float(rise.group(1)) + float(fall.group(1))) * 1e-12
            states.append(energy)
        energies[port] = states
    return master, energies


def kinds(netlist_cells, table):
    by_kind = collections.Counter()
    for name, watts in table.items():
        if name in netlist_cells:
            by_kind[kind_of(name, netlist_cells[name])] += watts
    return by_kind


def macro_clocks(netlist_cells, running, still):
    """The tool's own figure for the macro clock pins: the macro's power less its power with the clocks still."""
    return sum(running[name] - still.get(name, running[name]) for name in running
               if name in netlist_cells and netlist_cells[name].startswith("RM_IHPSG13"))


def counted_clocks(netlist_cells, energies, edges, before=None):
    total = 0.0
    ports = 0
    for name, counts in edges.items():
        macro, _, port = name.rpartition(".port_")
        instance = next((cell for cell in netlist_cells if macro.endswith("/" + cell) or macro.endswith("." + cell)
                         or macro == cell), None)
        if instance is None:
            sys.exit(f"the counted port {name} is no macro of the netlist")
        states = energies[netlist_cells[instance]][port.upper()]
        earlier = before[name] if before else [0] * 8
        total += sum((now - then) * energy for now, then, energy in zip(counts, earlier, states))
        ports += 1
    return total, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the split's folder, with windows.txt, the SAIF files, logs and reports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="the typical Liberty of each macro")
    parser.add_argument("--signoff", help="sign-off's instances.tsv of the whole run")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent of the whole run's energy")
    parser.add_argument("--title", default="")
    parser.add_argument("--period-ns", type=float, default=8.70, help="the clk period of the bench run")
    args = parser.parse_args()

    windows = read_windows(os.path.join(args.folder, "windows.txt"))
    cells, _, _ = read_netlist(args.netlist)
    macros = sorted({master for master in cells.values() if master.startswith("RM_IHPSG13")})
    energies = dict(clock_energies(path) for path in args.liberty)
    missing = [master for master in macros if master not in energies]
    if missing:
        sys.exit(f"no Liberty for the macros {', '.join(missing)}")

    # windows against the whole run: durations and every net's high time and toggles
    whole_duration, whole_nets = read_saif(os.path.join(args.folder, "whole.saif"))
    high = collections.Counter()
    toggles = collections.Counter()
    durations = {}
    for phase, start, end in windows:
        duration, nets = read_saif(os.path.join(args.folder, phase + ".saif"))
        expected = (end if end else whole_duration / 1000.0) - start
        if abs(duration / 1000.0 - expected) > 0.001:
            sys.exit(f"{phase}: DURATION {duration} ps where the window is {expected:.3f} ns long")
        durations[phase] = duration
        for net, (time_high, count) in nets.items():
            high[net] += time_high
            toggles[net] += count
    if sum(durations.values()) != whole_duration:
        sys.exit(f"the windows last {sum(durations.values())} ps, the whole run {whole_duration} ps")
    if set(toggles) != set(whole_nets):
        sys.exit(f"the windows trace {len(toggles)} nets, the whole run {len(whole_nets)}")
    toggle_gap = max(abs(toggles[net] - count) for net, (_, count) in whole_nets.items())
    high_gap = max(abs(high[net] - time_high) for net, (time_high, _) in whole_nets.items())
    whole_toggles = sum(count for _, count in whole_nets.values())
    if toggle_gap > 2 * len(windows):
        sys.exit(f"a net's toggles in the windows differ from the whole run's by {toggle_gap}")

    # energies by kind, from the layout tool's tables, and the macro clock pins counted
    edges = {"whole": read_edges(os.path.join(args.folder, "whole.log"))}
    for phase, _, _ in windows:
        edges[phase] = read_edges(os.path.join(args.folder, phase + ".log"))
    if edges[windows[-1][0]] != edges["whole"]:
        sys.exit("the last window's run ends with other macro edge counts than the whole run")
    seconds = {"whole": whole_duration * 1e-12, **{phase: durations[phase] * 1e-12 for phase in durations}}
    energy = {}
    counted = {}
    tool_clocks = {}
    previous = None
    for phase in ["whole"] + [window[0] for window in windows]:
        running = read_power(os.path.join(args.folder, phase, "cells.json"))
        still = read_power(os.path.join(args.folder, phase, "still_clocks.json"))
        energy[phase] = {kind: watts * seconds[phase] for kind, watts in kinds(cells, running).items()}
        tool_clocks[phase] = macro_clocks(cells, running, still) * seconds[phase]
        before = None if phase == "whole" else previous
        counted[phase], ports = counted_clocks(cells, energies, edges[phase], before)
        if phase != "whole":
            previous = edges[phase]
    expected_ports = sum(len(energies[cells[name]]) for name in cells if cells[name].startswith("RM_IHPSG13"))
    if ports != expected_ports:
        sys.exit(f"the bench counted {ports} macro ports, the netlist has {expected_ports}")

    phases = [window[0] for window in windows]
    corrected = {phase: sum(energy[phase].values()) - tool_clocks[phase] + counted[phase] for phase in energy}
    tool_total = {phase: sum(energy[phase].values()) for phase in energy}

    if args.title:
        print(args.title)
        print()
    print(f"run: {whole_duration / 1e6:.3f} us, {whole_duration / (1000.0 * args.period_ns):.0f} cycles of {args.period_ns:.2f} ns; "
          f"{len(whole_nets)} nets, {whole_toggles} toggles")
    print(f"windows against the whole run: durations add up exactly; a net's toggles differ by at most "
          f"{toggle_gap}, its high time by at most {high_gap / 1000.0:.1f} ns")
    print()
    print(f"{'phase':10} {'from us':>9} {'to us':>9} {'length us':>10} {'share':>7}")
    for phase, start, end in windows:
        stop = end if end else whole_duration / 1000.0
        print(f"{phase:10} {start / 1e3:9.3f} {stop / 1e3:9.3f} {durations[phase] / 1e6:10.3f} "
              f"{100.0 * durations[phase] / whole_duration:6.1f}%")
    print()

    # energy by kind, uJ
    names = sorted({kind for table in energy.values() for kind in table}, key=lambda kind: -energy["whole"].get(kind, 0.0))
    header = f"{'energy, uJ':28}" + "".join(f" {phase:>10}" for phase in phases) + f" {'sum':>10} {'whole':>10} {'gap':>7}"
    print(header)

    def row(label, values, whole):
        total = sum(values)
        gap = 100.0 * (total - whole) / whole if whole else 0.0
        return (f"{label:28}" + "".join(f" {value * 1e6:10.4f}" for value in values)
                + f" {total * 1e6:10.4f} {whole * 1e6:10.4f} {gap:6.1f}%")

    for kind in names:
        if max(abs(energy[phase].get(kind, 0.0)) for phase in energy) < 1e-12:
            continue
        print(row(kind, [energy[phase].get(kind, 0.0) for phase in phases], energy["whole"].get(kind, 0.0)))
    print(row("macro clock pins, the tool", [tool_clocks[phase] for phase in phases], tool_clocks["whole"]))
    print(row("macro clock pins, counted", [counted[phase] for phase in phases], counted["whole"]))
    print(row("all, the tool", [tool_total[phase] for phase in phases], tool_total["whole"]))
    print(row("all, macro clocks counted", [corrected[phase] for phase in phases], corrected["whole"]))
    print()

    print(f"{'mean power, mW':28}" + "".join(f" {phase:>10}" for phase in phases) + f" {'whole':>10}")
    for label, table in (("the tool", tool_total), ("macro clocks counted", corrected)):
        print(f"{label:28}" + "".join(f" {table[phase] / seconds[phase] * 1e3:10.3f}" for phase in phases)
              + f" {table['whole'] / seconds['whole'] * 1e3:10.3f}")

    if args.signoff:
        signoff = read_power(args.signoff)
        signoff_macros = sum(watts for name, watts in signoff.items() if cells.get(name, "").startswith("RM_IHPSG13"))
        tool_macros = sum(watts for kind, watts in energy["whole"].items() if kind.startswith("macro")) / seconds["whole"]
        if abs(signoff_macros - tool_macros) > 0.01 * tool_macros:
            sys.exit(f"sign-off's macros draw {signoff_macros * 1e3:.3f} mW, the tool's {tool_macros * 1e3:.3f} mW")
        signoff_total = sum(watts for name, watts in signoff.items() if name in cells)
        with_counted = signoff_total + (counted["whole"] - tool_clocks["whole"]) / seconds["whole"]
        print()
        print(f"sign-off, whole run: {signoff_total * 1e3:.3f} mW, {signoff_total * seconds['whole'] * 1e6:.4f} uJ "
              f"(macros {signoff_macros * 1e3:.3f} mW, the tool's {tool_macros * 1e3:.3f}); with the macro clock "
              f"pins counted {with_counted * 1e3:.3f} mW, {with_counted * seconds['whole'] * 1e6:.4f} uJ")

    gap = 100.0 * (sum(corrected[phase] for phase in phases) - corrected["whole"]) / corrected["whole"]
    print()
    print(f"phases against the whole run, macro clocks counted: {gap:+.2f}% (tolerance {args.tolerance:.1f}%)")
    if abs(gap) > args.tolerance:
        sys.exit(f"the phases' energies miss the whole run's by {gap:+.2f}%, beyond {args.tolerance:.1f}%")


if __name__ == "__main__":
    main()
