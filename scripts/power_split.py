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


def register_edges(path):
    """DURATION in ps and each register's clock toggles, from the per-instance ports of a SAIF file."""
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration:
        sys.exit(f"{path}: no DURATION")
    edges = {}
    clock = re.compile(r"\(INSTANCE (\S+)\s*\(NET\s*\(CLK \(T0 \d+\) \(T1 \d+\)[^\n]*?\(TC (\d+)\)\)")
    for match in clock.finditer(text):
        edges[match.group(1).replace("\\", "")] = int(match.group(2))
    return int(duration.group(1)), edges


def clock_sources(cells, netlist):
    """For each register, the gate or root that drives its clock and the tree cells between them."""
    driver = {}
    inputs = {}
    for master, name, body in INSTANCE.findall(open(netlist).read()):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\").strip()
        for pin, net in PIN.findall(body):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if pin in OUTPUTS and not master.startswith("RM_IHPSG13"):
                driver[net] = name
            elif pin in ("A", "CLK"):
                inputs[name, pin] = net
    sources = {}
    for name, master in cells.items():
        if not re.match(r"sg13g2_s?df", master) or (name, "CLK") not in inputs:
            continue
        net = inputs[name, "CLK"]
        tree = []
        while True:
            cell = driver.get(net)
            if cell is None:
                source = net
                break
            if kind_of(cell, cells[cell]) == "clock tree" and (cell, "A") in inputs:
                tree.append(cell)
                net = inputs[cell, "A"]
                continue
            source = cell
            break
        sources[name] = (source, tree)
    return sources


def counted_macro_clocks(cells, edges_log, liberties, seconds):
    """Each macro's clock pin power from the bench's edge counts at the Liberty's energies, in watts."""
    from power_phases import clock_energies, read_edges

    energies = dict(clock_energies(path) for path in liberties)
    power = collections.Counter()
    for port, counts in read_edges(edges_log).items():
        macro, _, side = port.rpartition(".port_")
        instance = next((cell for cell in cells if cells[cell].startswith("RM_IHPSG13")
                         and (macro.endswith("." + cell) or macro.endswith("/" + cell) or macro == cell)), None)
        if instance is None:
            sys.exit(f"the counted port {port} is no macro of the netlist")
        states = energies[cells[instance]][side.upper()]
        power[instance] += sum(count * energy for count, energy in zip(counts, states)) / seconds
    ports = sum(len(energies[master]) for master in cells.values() if master.startswith("RM_IHPSG13"))
    if sum(1 for _ in read_edges(edges_log)) != ports:
        sys.exit(f"{edges_log}: the bench counted other ports than the netlist's {ports}")
    return power


def clock_groups(cells, power, still, netlist, activity, period_ns):
    """Registers by the gate or root that clocks them: bits, edges a cycle, clock pin power and the tree below."""
    duration, edges = register_edges(activity)
    cycles = duration / (period_ns * 1000.0)
    sources = clock_sources(cells, netlist)
    groups = collections.defaultdict(lambda: {"bits": 0, "edges": 0.0, "clock": 0.0, "data": 0.0, "tree": set(),
                                              "names": collections.Counter()})
    for name, (source, tree) in sources.items():
        if name not in power or name.startswith("spare_"):
            continue
        group = groups[source]
        group["bits"] += 1
        group["edges"] += edges.get(name, 0) / 2 / cycles
        data = min(still.get(name, 0.0), power[name])
        group["clock"] += power[name] - data
        group["data"] += data
        group["tree"].update(tree)
        group["names"][re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))] += 1
    below = set().union(*(group["tree"] for group in groups.values()))
    tree_cells = [name for name in power if name in cells and kind_of(name, cells[name]) == "clock tree"]
    above = [name for name in tree_cells if name not in below]
    lines = [f"{'clock source':44} {'bits':>5} {'edges':>7} {'clock mW':>9} {'data mW':>8} {'tree':>5} "
             f"{'tree mW':>8}  registers"]
    rows = sorted(groups.items(), key=lambda item: -(item[1]["clock"] + sum(power[cell] for cell in item[1]["tree"])))
    for source, group in rows:
        tree_mw = sum(power.get(cell, 0.0) for cell in group["tree"]) * 1e3
        kinds = group["names"].most_common(2)
        names = ", ".join(f"{name} {count}" for name, count in kinds)
        if len(group["names"]) > 2:
            names += f", {len(group['names']) - 2} more"
        lines.append(f"{source[:44]:44} {group['bits']:5d} {group['edges']:7.1f} {group['clock'] * 1e3:9.3f} "
                     f"{group['data'] * 1e3:8.3f} {len(group['tree']):5d} {tree_mw:8.3f}  {names}")
    lines.append(f"{'all registers':44} {sum(g['bits'] for g in groups.values()):5d} "
                 f"{sum(g['edges'] for g in groups.values()):7.1f} {sum(g['clock'] for g in groups.values()) * 1e3:9.3f} "
                 f"{sum(g['data'] for g in groups.values()) * 1e3:8.3f} {len(below):5d} "
                 f"{sum(power[cell] for cell in below) * 1e3:8.3f}")
    lines.append(f"tree above the gates: {len(above)} cells, {sum(power[cell] for cell in above) * 1e3:.3f} mW")
    clock = sum(group["clock"] for group in groups.values())
    count = sum(group["edges"] for group in groups.values())
    lines.append(f"register clock pins: {clock / count * 1e6:.3f} uW for each clock edge a cycle")

    # registers on a clock root, by register group
    roots = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (source, _) in sources.items():
        if source in cells or name not in power or name.startswith("spare_"):
            continue
        group = roots[source, re.sub(r"\$_.*", "", re.sub(r"\[\d+\]", "[]", name))]
        data = min(still.get(name, 0.0), power[name])
        group[0] += 1
        group[1] += edges.get(name, 0) / 2 / cycles
        group[2] += power[name] - data
        group[3] += data
    lines.append("")
    lines.append(f"{'registers on a clock root':44} {'bits':>5} {'edges':>7} {'clock mW':>9} {'data mW':>8}")
    for (root, group), (bits, count, clock, data) in sorted(roots.items(), key=lambda item: -item[1][2]):
        lines.append(f"{(root + ' ' + group)[:44]:44} {bits:5d} {count:7.1f} {clock * 1e3:9.3f} {data * 1e3:8.3f}")
    return "\n".join(lines)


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
    parser.add_argument("--edges", help="the bench's log with each macro port's clock edges, to count the macro clock pins")
    parser.add_argument("--liberty", action="append", default=[], help="the typical Liberty of each macro")
    parser.add_argument("--groups", action="store_true", help="registers by the gate or root that clocks them")
    parser.add_argument("--basis", help="workload, mode, corner and constraints of the run, printed as they are")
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

    # macro clock pins from the counted edges in place of the table's own share
    if args.edges:
        if not still or not args.activity:
            sys.exit("counting the macro clock pins needs --still-clocks and --activity")
        duration, _ = register_edges(args.activity)
        counted = counted_macro_clocks(cells, args.edges, args.liberty, duration * 1e-12)
        for name, watts in counted.items():
            power[name] = still[name] + watts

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
    labels = {"register clock pins": "clock pin", "register data": "reg data", "clock tree": "tree"}
    short = [labels.get(kind, kind.split(",")[-1].strip()[:9]) for kind in kinds]
    print(f"{'unit, mW':10}" + "".join(f" {label:>9}" for label in short))
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]):
        print(f"{unit:10}" + "".join(f" {by_unit_kind[unit, kind] * 1e3:9.3f}" for kind in kinds))
    if args.basis:
        print()
        print(f"basis: {args.basis}")
    if args.edges:
        duration, _ = register_edges(args.activity)
        print(f"run: {duration / 1e6:.3f} us")
        print(f"whole run with the macro clock pins counted: {total * 1e3:.3f} mW "
              f"(macro clock pins {sum(counted.values()) * 1e3:.3f} mW)")
    if args.groups:
        print()
        print(clock_groups(cells, power, still, args.netlist, args.activity, args.period))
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
