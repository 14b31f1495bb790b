#!/usr/bin/env python3
"""Savings of new clock gates on the counted basis, from the power split of a final layout.

Each candidate is a set of registers on a clock root. Its loads a cycle are what a gate would still let through:
the macro reads whose data the registers carry, the clocked cycles of a gate that already drives a like unit, or
at most the Q toggles of each register group. The saving is the edges taken away at the split's own clock pin
figure for an edge a cycle, the tree cells that drive only the candidate's registers in the same share, less the
new gates at the mean power of the layout's own: one for each candidate, or one for each register group where the
groups change under enables of their own.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_phases import read_edges  # noqa: E402
from power_split import clock_sources, kind_of, read_netlist, read_power  # noqa: E402

CANDIDATES = [
    ("lane_bus", r"^lane_bus\[", ("reads", r"u_lane\d\.u_acc_i\.u_macro\.port_a")),
    ("sel_d1 to sel_d3", r"^sel_d[123]\[", ("reads", r"u_lane\d\.u_acc_i\.u_macro\.port_a")),
    ("hit_bus", r"^hit_bus\[", ("reads", r"u_hits\.u_mem\.u_macro\.port_a")),
    ("u_hits, gated as a lane", r"^u_hits\.", ("gate", "u_lane0.u_gate.u_cell")),
    ("u_ctrl and u_regs under enables", r"^u_(ctrl|regs)\.(?!u_\w*sync)", ("changes", None)),
]


def activity(path):
    """DURATION in ps and each register's CLK and Q toggles."""
    duration = None
    toggles = {}
    current = None
    port = re.compile(r"^\s*\((CLK|Q) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)\s*$")
    for line in open(path):
        stripped = line.strip()
        if duration is None and stripped.startswith("(DURATION"):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(INSTANCE"):
            current = stripped.split(None, 1)[1].replace("\\", "")
        elif current:
            match = port.match(line)
            if match:
                toggles.setdefault(current, {})[match.group(1)] = int(match.group(2))
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    return duration, toggles


def group_of(name):
    return re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--with-clocks", required=True, help="the layout tool's cells.json of the whole run")
    parser.add_argument("--still-clocks", required=True)
    parser.add_argument("--activity", required=True, help="the whole run's SAIF file with every cell's ports")
    parser.add_argument("--edges", required=True, help="the bench's log with each macro port's clock edges")
    parser.add_argument("--forwarding", required=True, help="the forwarding count, with the pair reads of each macro")
    parser.add_argument("--period", type=float, default=8.70)
    args = parser.parse_args()

    pair_reads = {int(reads) for reads in re.findall(r"^u_\w+\s+RM_\S+\s+(\d+)\s", open(args.forwarding).read(), re.M)}
    if len(pair_reads) != 1:
        sys.exit(f"{args.forwarding}: expected one count of pair reads for every macro, found {sorted(pair_reads)}")
    args.pair_reads = pair_reads.pop()
    cells, _, _ = read_netlist(args.netlist)
    running = read_power(args.with_clocks)
    still = read_power(args.still_clocks)
    duration, toggles = activity(args.activity)
    cycles = duration / (args.period * 1000.0)
    macro_edges = read_edges(args.edges)
    sources = clock_sources(cells, args.netlist)

    registers = [name for name in sources if name in running and not name.startswith("spare_")]
    clock = {name: running[name] - min(still[name], running[name]) for name in registers}
    edges = {name: toggles.get(name, {}).get("CLK", 0) / 2 for name in registers}
    per_edge = sum(clock.values()) / (sum(edges.values()) / cycles)
    gates = [name for name in running if name in cells and kind_of(name, cells[name]) == "clock gates and latches"]
    gate_power = sum(running[name] for name in gates) / len(gates)
    fanout = collections.defaultdict(set)
    for name in registers:
        for cell in sources[name][1]:
            fanout[cell].add(name)

    print(f"run {duration / 1e6:.3f} us, {cycles:.0f} cycles; register clock pins {per_edge * 1e6:.3f} uW for each "
          f"edge a cycle; a clock gate {gate_power * 1e6:.2f} uW on average over {len(gates)}")
    print()
    print(f"{'candidate':32} {'bits':>5} {'edges':>7} {'after':>7} {'pins mW':>8} {'tree':>5} {'tree mW':>8} "
          f"{'gates':>5} {'net mW':>7}")
    total = 0.0
    for label, pattern, (rule, target) in CANDIDATES:
        chosen = [name for name in registers if re.match(pattern, name) and sources[name][0] not in cells]
        if not chosen:
            sys.exit(f"{label}: no register on a clock root matches {pattern}")
        groups = collections.defaultdict(list)
        for name in chosen:
            groups[group_of(name)].append(name)
        after = {}
        for group, names in groups.items():
            if rule == "reads":
                ports = [port for port in macro_edges if re.search(target, port)]
                loads = sum(macro_edges[port][0b101] - args.pair_reads for port in ports)
            elif rule == "gate":
                gated = [name for name in registers if sources[name][0] == target]
                loads = sum(edges[name] for name in gated) / len(gated)
            else:
                loads = sum(toggles.get(name, {}).get("Q", 0) for name in names)
            for name in names:
                after[name] = min(edges[name], loads)
        now = sum(edges[name] for name in chosen) / cycles
        later = sum(after.values()) / cycles
        saved_pins = sum(clock[name] * (1 - after[name] / edges[name]) for name in chosen if edges[name])
        share = 1 - later / now if now else 0.0
        stopped = [cell for cell, loads in fanout.items() if loads <= set(chosen)]
        saved_tree = share * sum(running.get(cell, 0.0) for cell in stopped)
        count = len(groups) if rule == "changes" else 1
        net = saved_pins + saved_tree - count * gate_power
        total += net
        print(f"{label:32} {len(chosen):5d} {now:7.1f} {later:7.1f} {saved_pins * 1e3:8.3f} {len(stopped):5d} "
              f"{saved_tree * 1e3:8.3f} {count:5d} {net * 1e3:7.3f}")
    print(f"{'all candidates':32} {'':5} {'':7} {'':7} {'':8} {'':5} {'':8} {'':5} {total * 1e3:7.3f}")


if __name__ == "__main__":
    main()
