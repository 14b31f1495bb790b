#!/usr/bin/env python3
"""Power of a final layout by kind of cell and by unit, from a per-instance power table.

The table is sign-off's instances.tsv or the layout tool's report (power_report.tcl). A cell
without a unit in its name is given the unit of the nearest registers or macros that it
drives, through logic, buffers and clock cells.
"""
import argparse
import collections
import csv
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\").strip()
        cells[name] = master
        for pin, net in PIN.findall(body):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if master.startswith("RM_IHPSG13") or pin not in OUTPUTS:
                loads[net].append(name)
            else:
                drives[name].append(net)
    return cells, loads, drives


def kind_of(name, master):
    if master.startswith("RM_IHPSG13_1P"):
        return "macro, estimates"
    if re.match(r"RM_IHPSG13_2P_\d+x32", master):
        return "macro, lane accumulators"
    if re.match(r"RM_IHPSG13_2P_\d+x16", master):
        return "macro, hit counts"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"sg13g2_s?df", master):
        return "registers"
    if re.match(r"sg13g2_(s?lgcp|dlh|dll)", master):
        return "clock gates and latches"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if re.match(r"(rebuffer|fanout|load_slew|split|wire|max_length)\d", name) or name.endswith("_buffer"):
        return "repair and port buffers"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    return "logic"


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare"
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    return None


def units_by_fanout(cells, loads, drives):
    """The unit of each cell: its own name's, else that of the nearest named registers it drives."""
    units = {}
    for name, master in cells.items():
        unit = unit_of_name(name)
        if unit is None and (re.match(r"sg13g2_s?df", master) or master.startswith("RM_")):
            unit = "top"
        if unit is not None:
            units[name] = unit
    for name in cells:
        if name in units:
            continue
        seen = {name}
        front = [name]
        found = collections.Counter()
        for _ in range(40):
            following = []
            for cell in front:
                for net in drives.get(cell, ()):
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units and (re.match(r"sg13g2_s?df", cells[load]) or cells[load].startswith("RM_")):
                            found[units[load]] += 1
                        else:
                            following.append(load)
            if found or not following:
                break
            front = following
        units[name] = found.most_common(1)[0][0] if found else "ports"
    return units


def read_power(path):
    """Per-instance total power in watts, from a TSV of sign-off's or a JSON report of the layout tool's."""
    power = {}
    if path.endswith(".json"):
        for row in json.load(open(path)):
            power[row["name"].replace("\\", "")] = row["total"]
    else:
        for row in csv.DictReader(open(path), delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def register_clocks(path, period_ns):
    """Clock edges and output toggles of each register group, from the per-instance ports of a SAIF file."""
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration or not re.search(r"\(TIMESCALE\s*1\s*ps\s*\)", text):
        sys.exit(f"{path}: no DURATION or no TIMESCALE of 1 ps")
    cycles = int(duration.group(1)) / (period_ns * 1000.0)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    block = re.compile(r"\(INSTANCE (\S+)\s*\(NET((?:\s*\((\S+) \(T0 \d+\) \(T1 \d+\)[^\n]*?\(TC (\d+)\)\))+)\s*\)")
    port = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\)[^\n]*?\(TC (\d+)\)\)")
    for match in block.finditer(text):
        toggles = {name: int(count) for name, count in port.findall(match.group(2))}
        if not {"CLK", "Q", "SCE"} <= toggles.keys():
            continue
        name = match.group(1).replace("\\", "")
        group = re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))
        groups[group][0] += 1
        groups[group][1] += toggles["CLK"] / 2 / cycles
        groups[group][2] += toggles["Q"] / cycles
    if not groups:
        sys.exit(f"{path}: no register ports")
    return groups


def table(title, rows, total):
    lines = [f"{title:34} {'mW':>8} {'share':>7}"]
    for key, value in sorted(rows.items(), key=lambda item: -item[1]):
        lines.append(f"{key:34} {value * 1e3:8.3f} {100 * value / total:6.1f}%")
    lines.append(f"{'all':34} {total * 1e3:8.3f} {100.0:6.1f}%")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv or cells.json")
    parser.add_argument("--still-clocks", help="the layout tool's report with register clock pins held still")
    parser.add_argument("--with-clocks", help="the layout tool's report of the same run, clocks running")
    parser.add_argument("--title", default="")
    parser.add_argument("--activity", help="a SAIF file with the ports of every cell, for the register groups' clocks")
    parser.add_argument("--period", type=float, default=8.70)
    args = parser.parse_args()

    cells, loads, drives = read_netlist(args.netlist)
    units = units_by_fanout(cells, loads, drives)
    power = read_power(args.power)
    missing = [name for name in power if name not in cells and not name.startswith(("FILLER", "TAP", "PHY"))]
    if len(missing) > 10:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[:3]}")

    # a register's data share is the layout tool's figure with its clock pin still; the rest is its clock pin's
    still = read_power(args.still_clocks) if args.still_clocks else {}
    running = read_power(args.with_clocks) if args.with_clocks else {}

    by_kind = collections.Counter()
    by_unit = collections.Counter()
    by_unit_kind = collections.Counter()
    for name, watts in power.items():
        if name not in cells:
            continue
        kind = kind_of(name, cells[name])
        if kind == "registers" and name in still:
            data = min(still[name], watts)
            by_kind["register data"] += data
            by_kind["register clock pins"] += watts - data
            by_unit_kind[units[name], "register clock pins"] += watts - data
            by_unit_kind[units[name], "register data"] += data
        else:
            by_kind[kind] += watts
            by_unit_kind[units[name], kind] += watts
        by_unit[units[name]] += watts
    total = sum(by_kind.values())

    if args.title:
        print(args.title)
        print()
    print(table("kind", by_kind, total))
    print()
    print(table("unit", by_unit, total))
    print()
    kinds = sorted(by_kind, key=lambda kind: -by_kind[kind])
    short = [kind.split(",")[-1].strip()[:9] for kind in kinds]
    print(f"{'unit, mW':10}" + "".join(f" {label:>9}" for label in short))
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]):
        print(f"{unit:10}" + "".join(f" {by_unit_kind[unit, kind] * 1e3:9.3f}" for kind in kinds))
    if args.activity:
        groups = register_clocks(args.activity, args.period)
        registers = sum(count for count, _, _ in groups.values())
        clocked = sum(edges for _, edges, _ in groups.values())
        free = {group: value for group, value in groups.items() if value[1] >= 0.9 * value[0]}
        print()
        print(f"{registers} registers take {clocked:.0f} clock edges a cycle; {len(free)} groups of "
              f"{sum(value[0] for value in free.values())} registers are clocked in nine cycles of ten or more")
        print(f"{'register group':40} {'bits':>5} {'clocked':>8} {'Q toggles a clock':>18}")
        for group, (count, edges, toggles) in sorted(groups.items(), key=lambda item: -item[1][1])[:40]:
            print(f"{group:40} {count:5d} {edges / count:8.3f} {toggles / max(edges, 1e-9):18.3f}")
        by_unit = collections.Counter()
        for group, (count, edges, toggles) in free.items():
            by_unit[group.split(".")[0] if group.startswith("u_") else "top"] += edges
        print("clock edges a cycle at registers clocked nine cycles of ten or more, by unit: "
              + ", ".join(f"{unit} {edges:.0f}" for unit, edges in by_unit.most_common()))
    if running and still:
        registers = [name for name in power if name in cells and kind_of(name, cells[name]) == "registers"]
        own = sum(running.get(name, 0.0) - still.get(name, 0.0) for name in registers)
        print()
        print(f"register clock pins by the layout tool's own figures: {own * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
