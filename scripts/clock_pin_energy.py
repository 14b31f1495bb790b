#!/usr/bin/env python3
"""Clock pin power of single registers worked from the typical Liberty, beside each tool's figure.

Each rising clock edge is taken in functional mode (SCE low, RESET_B high) in one of four states of D and Q:
the register holds high or low, or loads a change. A change is counted from Q's toggles, and the hold states
share the rest of the edges by Q's high time. The energy of a state is the Liberty's rise and fall power of the
matching when group at the pin's own transition, interpolated in the slew index; a state that no when group
names takes the group without a condition, as the timers do.
"""
import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import read_power  # noqa: E402

FLOAT_LIST = re.compile(r"\"([^\"]*)\"")


def block(text, start):
    depth, position = 0, text.index("{", start)
    begin = position
    while True:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
        if depth == 0:
            return text[begin:position]


def clock_groups(text, cell):
    """The internal power groups of a cell's CLK pin: (when, rise table, fall table), each table (index, values)."""
    start = re.search(r"\bcell\s*\(\s*\"?" + cell + r"\"?\s*\)", text)
    if not start:
        sys.exit(f"no cell {cell} in the Liberty")
    body = block(text, start.end())
    pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)", body)
    pin_body = block(body, pin.end())
    groups = []
    for match in re.finditer(r"internal_power\s*\(\s*\)", pin_body):
        group = block(pin_body, match.end())
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        tables = []
        for edge in ("rise_power", "fall_power"):
            table = block(group, group.index(edge))
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
            values = [float(value) for chunk in FLOAT_LIST.findall(table.split("values", 1)[1]) for value in chunk.split(",")]
            tables.append(([float(value) for value in index.group(1).split(",")] if index else None, values))
        groups.append((when.group(1) if when else "", *tables))
    return groups


def lookup(table, slew):
    index, values = table
    if index is None:
        return values[0]
    place = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    share = (slew - low) / (high - low)
    return values[place - 1] + share * (values[place] - values[place - 1])


def holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("|", " or ")
    expression = expression.replace("+", " or ")
    return eval(expression, {"__builtins__": {}}, state)


def edge_energy(groups, state, rise_slew, fall_slew):
    """pJ of one clock cycle (a rise and a fall at the pin) in one state."""
    found = [group for group in groups if group[0] and holds(group[0], state)]
    if not found:
        found = [group for group in groups if not group[0]]
    if len(found) != 1:
        sys.exit(f"{len(found)} when groups match the state {state}")
    _, rise, fall = found[0]
    return lookup(rise, rise_slew) + lookup(fall, fall_slew)


def activity(path, names):
    """DURATION in ps and, for each named instance, (T1, TC) of its CLK, D and Q."""
    wanted = set(names)
    found = {}
    duration = None
    current = None
    net = re.compile(r"^\s*\((CLK|D|Q) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    for line in open(path):
        if duration is None and line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            name = stripped.split(None, 1)[1].replace("\\", "")
            current = name if name in wanted else None
            if current:
                found[current] = {}
        elif current:
            match = net.match(line)
            if match:
                found[current][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = wanted - found.keys()
    if duration is None or missing:
        sys.exit(f"{path}: no DURATION or no activity for {sorted(missing)}")
    return duration, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--activity", required=True, help="the whole run's SAIF file with every cell's ports")
    parser.add_argument("--slews", required=True, help="clock pin transitions at the typical corner")
    parser.add_argument("--signoff", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--with-clocks", required=True, help="the layout tool's cells.json")
    parser.add_argument("--still-clocks", required=True, help="the layout tool's still_clocks.json")
    parser.add_argument("--period", type=float, default=8.70)
    parser.add_argument("--title", default="")
    parser.add_argument("instances", nargs="+", help="register names, with or without the synthesized suffix")
    args = parser.parse_args()

    slews = {row["instance"].replace("\\", ""): row for row in csv.DictReader(open(args.slews), delimiter="\t")}
    names = []
    for given in args.instances:
        found = [name for name in slews if name == given or name.startswith(given + "$")]
        if len(found) != 1:
            sys.exit(f"{given} names {len(found)} registers")
        names.append(found[0])
    args.instances = names
    duration, nets = activity(args.activity, args.instances)
    cycles = duration / (args.period * 1000.0)
    text = open(args.liberty).read()
    signoff = read_power(args.signoff)
    running = read_power(args.with_clocks)
    still = read_power(args.still_clocks)

    if args.title:
        print(args.title)
        print()
    print(f"{'register':40} {'cell':16} {'rise ns':>7} {'fall ns':>7} {'edges':>6} {'Q high':>6} {'loads':>6} "
          f"{'fJ':>6} {'hand uW':>8} {'layout':>8} {'sign-off':>8}")
    for name in args.instances:
        row = slews.get(name)
        if row is None:
            sys.exit(f"no clock pin transition for {name}")
        groups = clock_groups(text, row["cell"])
        rise_slew, fall_slew = float(row["rise_ns"]), float(row["fall_ns"])
        clock, q = nets[name]["CLK"], nets[name]["Q"]
        edges = clock[1] / 2
        high = q[0] / duration
        change = min(q[1] / edges, 1.0) if edges else 0.0
        weights = {(1, 1): max(high - change / 2, 0.0), (0, 0): max(1 - high - change / 2, 0.0),
                   (1, 0): change / 2, (0, 1): change / 2}
        energy = 0.0
        for (data, output), weight in weights.items():
            state = {"D": bool(data), "Q": bool(output), "Q_N": not output, "SCE": False, "SCD": False,
                     "RESET_B": True}
            energy += weight * edge_energy(groups, state, rise_slew, fall_slew)
        hand = energy * 1e-12 * edges / (duration * 1e-12)
        layout = running[name] - still[name]
        own = signoff[name] - still[name]
        print(f"{name:40} {row['cell']:16} {rise_slew:7.3f} {fall_slew:7.3f} {edges / cycles:6.3f} {high:6.3f} "
              f"{change:6.3f} {energy * 1e3:6.2f} {hand * 1e6:8.3f} {layout * 1e6:8.3f} {own * 1e6:8.3f}")


if __name__ == "__main__":
    main()
