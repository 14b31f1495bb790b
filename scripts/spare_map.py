#!/usr/bin/env python3
"""Write the spare map of a layout once its spares hold to the flow settings; exits 1 and writes no map otherwise."""
import argparse
import collections
import math
import re
import subprocess
import sys

SETTINGS = """
source {%s}
foreach name {spare_reach spare_kinds spare_tie spare_tie_fanout spare_fix_gates spare_fix_flops cell_lef} {
  puts "$name\\t[string map {\\n " "} [set $name]]"
}
"""
SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
SKIPPED = re.compile(r"^sg13g2_(fill|decap)")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_settings(path):
    out = subprocess.run(["tclsh"], input=SETTINGS % path, text=True, capture_output=True)
    if out.returncode:
        fail(f"settings: {out.stderr.strip()}")
    return dict(line.split("\t", 1) for line in out.stdout.splitlines())


def read_lef(path):
    """Size and signal pins of each cell; supply pins are left out."""
    cells, name, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name, pin = words[1], None
            cells[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            cells[name]["pins"].pop(pin, None)
            pin = None
    return cells


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return int(match[1]), match[2]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    declared, body = section(text, "COMPONENTS")
    comps = {}
    for statement in body.split(";")[:-1]:
        match = re.match(r"\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)\s*$", statement)
        if not match:
            fail(f"unparsed component: {statement.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        comps[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    if len(comps) != declared:
        fail(f"{len(comps)} components read, {declared} declared")
    declared, body = section(text, "NETS")
    statements = body.split(";")[:-1]
    if len(statements) != declared:
        fail(f"{len(statements)} nets read, {declared} declared")
    nets = {}
    for statement in statements:
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            fail(f"unparsed net: {statement.strip()[:80]}")
        nets[head[1].replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in
                                           re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])]
    return comps, nets


def read_used(path):
    """Master, pins and service of each used spare from the ECO's tab-separated list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"list of used spares: {error}")
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 5 or not all(fields):
            fail(f"{path} line {number} does not hold cell, master, pin, net and service: {line[:80]}")
        cell, master, pin, net, serves = fields
        entry = used.setdefault(cell, {"master": master, "pins": {}, "serves": []})
        if entry["master"] != master:
            fail(f"{path} line {number} gives {cell} the master {master}, an earlier line {entry['master']}")
        if pin in entry["pins"]:
            fail(f"{path} line {number} lists {cell} {pin} a second time")
        entry["pins"][pin] = net
        if serves not in entry["serves"]:
            entry["serves"].append(serves)
    if not used:
        fail(f"{path} names no used spare")
    return used


def check_used(used, tie, cells, comps, nets, pins_of, problems):
    for name, entry in sorted(used.items()):
        if name not in comps or not SPARE.match(name) or comps[name][0] == tie:
            problems.append(f"{name} in the list of used spares is no spare gate or flop of the layout")
            continue
        master = comps[name][0]
        if master != entry["master"]:
            problems.append(f"{name} is {master} in the layout, not {entry['master']} as listed")
            continue
        signal_pins = cells[master]["pins"]
        for pin in sorted(set(entry["pins"]) - set(signal_pins)):
            problems.append(f"{name} {master} has no signal pin {pin}, which the list names")
        for pin in sorted(set(signal_pins) - set(entry["pins"])):
            problems.append(f"{name} {pin} is missing from the list of used spares")
        for pin, listed in sorted(entry["pins"].items()):
            if pin not in signal_pins:
                continue
            net = pins_of[name].get(pin)
            open_pin = not net or len(nets[net]) < 2
            if (listed == "-" and not open_pin) or (listed != "-" and net != listed):
                problems.append(f"{name} {pin} is on net {net or '-'}, not on {listed} as listed")


def check_layout(settings, cells, comps, nets, problems, used=None):
    reach = float(settings["spare_reach"])
    kinds = [sorted(kind.split()) for kind in re.findall(r"\{([^{}]*)\}", settings["spare_kinds"])]
    tie, fanout = settings["spare_tie"], int(settings["spare_tie_fanout"])
    missing = sorted({c[0] for c in comps.values() if c[0] not in cells and not c[0].startswith("RM_")})
    if missing:
        fail(f"no LEF view of {', '.join(missing[:5])}")

    groups = collections.defaultdict(list)
    for name, comp in comps.items():
        match = SPARE.match(name)
        if match:
            groups[match[1]].append(name)
    if not groups:
        fail("no spare cells")

    pins_of = collections.defaultdict(dict)
    for net, conns in nets.items():
        for inst, pin in conns:
            pins_of[inst][pin] = net

    # a used spare leaves the rules of the tie-off and may empty a tie's net; an unlisted one keeps them
    if used is not None:
        check_used(used, tie, cells, comps, nets, pins_of, problems)
    unlisted = "" if used is None else ", and the list of used spares does not name it"
    used_groups = {SPARE.match(n)[1] for n in used or {} if SPARE.match(n)}

    def centre(name):
        master, x, y, _ = comps[name]
        width, height = cells[master]["size"]
        return x + width / 2, y + height / 2

    # each group: one kind, inputs on its own ties, outputs open
    centres = {}
    for group, names in sorted(groups.items()):
        spares = [n for n in names if comps[n][0] != tie]
        ties = [n for n in names if comps[n][0] == tie]
        if sorted(comps[n][0] for n in spares) not in kinds:
            problems.append(f"group {group} holds {sorted(comps[n][0] for n in spares)}, which is no kind of the settings")
        for name in spares:
            if used is not None and name in used:
                continue
            master = comps[name][0]
            for pin, direction in cells[master]["pins"].items():
                net = pins_of[name].get(pin)
                if direction == "OUTPUT":
                    if net and len(nets[net]) > 1:
                        problems.append(f"{name} {pin} drives net {net}, not left open{unlisted}")
                else:
                    drivers = [i for i, _ in nets.get(net, []) if i in ties]
                    if len(drivers) != 1:
                        problems.append(f"{name} {pin} is not tied by a tie cell of group {group}{unlisted}")
        for name in ties:
            loads = [c for c in nets.get(pins_of[name].get("L_LO") or pins_of[name].get("L_HI"), []) if c[0] != name]
            if (not loads and group not in used_groups) or len(loads) > fanout:
                problems.append(f"{name} drives {len(loads)} inputs, not 1 to {fanout}")
        points = [centre(n) for n in names]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # distance from every standard cell to the nearest group, and the spares within reach of each unit
    def count(kind, free):
        return {g: sum(comps[n][0] != tie and ("CLK" in cells[comps[n][0]]["pins"]) == (kind == "flops")
                       and not (free and n in (used or {})) for n in names) for g, names in groups.items()}

    gates, flops = count("gates", False), count("flops", False)
    free_gates, free_flops = count("gates", True), count("flops", True)
    unit_groups = collections.defaultdict(set)
    worst = (0.0, None, None)
    counted = 0
    for name, comp in comps.items():
        if comp[0].startswith("RM_") or SKIPPED.match(comp[0]) or SPARE.match(name):
            continue
        x, y = centre(name)
        distances = {g: math.hypot(x - cx, y - cy) for g, (cx, cy) in centres.items()}
        group = min(distances, key=distances.get)
        counted += 1
        if distances[group] > worst[0]:
            worst = (distances[group], name, group)
        if distances[group] > reach:
            problems.append(f"{name} lies {distances[group]:.1f} um from the nearest spare group {group}, over the reach of {reach:g} um")
        unit = re.match(r"^(u_[a-z]+\d*)\.", name)
        if unit:
            unit_groups[unit[1]].update(g for g, d in distances.items() if d <= reach)
    units = {}
    for unit, near in sorted(unit_groups.items()):
        units[unit] = (sum(gates[g] for g in near), sum(flops[g] for g in near),
                       sum(free_gates[g] for g in near), sum(free_flops[g] for g in near))
        if units[unit][0] < int(settings["spare_fix_gates"]) or units[unit][1] < int(settings["spare_fix_flops"]):
            problems.append(f"unit {unit} reaches {units[unit][0]} spare gates and {units[unit][1]} flops, "
                            f"fewer than {settings['spare_fix_gates']} and {settings['spare_fix_flops']}")
    return groups, centres, worst, counted, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", help="placed DEF whose spares the layout must keep")
    parser.add_argument("--used", help="the ECO's list of the spares it connects, with each signal pin's net")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef(settings["cell_lef"])
    comps, nets = read_def(args.def_file)
    used = read_used(args.used) if args.used else None
    problems = []
    groups, centres, worst, counted, units = check_layout(settings, cells, comps, nets, problems, used)

    if args.placed:
        placed, _ = read_def(args.placed)
        for name, comp in placed.items():
            if SPARE.match(name) and (name not in comps or comps[name][:3] != comp[:3]):
                problems.append(f"{name} {comp[0]} at ({comp[1]}, {comp[2]}) in the placed DEF is "
                                f"{'gone' if name not in comps else f'{comps[name][0]} at ({comps[name][1]}, {comps[name][2]})'}")
        added = [n for n in comps if SPARE.match(n) and n not in placed]
        if added:
            problems.append(f"{len(added)} spares are not in the placed DEF, such as {added[0]}")

    spares = [n for names in groups.values() for n in names]
    ties = [n for n in spares if comps[n][0] == settings["spare_tie"]]
    summary = (f"{len(groups)} groups, {len(spares) - len(ties)} spares and {len(ties)} ties; "
               f"{counted} standard cells, the farthest {worst[0]:.1f} um from group {worst[2]} ({worst[1]})")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print(summary)
    reach_lines = []
    for unit, (gate_count, flop_count, free_gate_count, free_flop_count) in units.items():
        if used is None:
            print(f"unit {unit:10} reaches {gate_count:4d} spare gates and {flop_count:3d} flops within {settings['spare_reach']} um")
        else:
            reach_lines.append(f"unit {unit:10} reaches {free_gate_count:4d} free spare gates and {free_flop_count:3d} free flops "
                               f"within {settings['spare_reach']} um, of {gate_count} and {flop_count} placed")
            print(reach_lines[-1])
    if used is not None:
        listed = [n for n in used if n in comps and SPARE.match(n) and comps[n][0] != settings["spare_tie"]]
        used_flops = sum("CLK" in cells[comps[n][0]]["pins"] for n in listed)
        gates_used = len(listed) - used_flops
        used_line = (f"{gates_used} spare {'gate' if gates_used == 1 else 'gates'} and {used_flops} spare "
                     f"{'flop' if used_flops == 1 else 'flops'} used, each marked with what it serves")
        print(used_line)
    if problems:
        sys.exit(1)

    words = args.revision.split()
    if "revision" in words:
        revision = args.revision
    elif "grade" in words or "derivative" in words:
        revision = f"the {args.revision}"
    else:
        revision = f"the {args.revision} revision"
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/spare_map.py from the final DEF of {revision}; do not edit\n")
        out.write(f"# {summary}\n")
        if used is not None:
            out.write(f"# {used_line}\n")
            for line in reach_lines:
                out.write(f"# {line}\n")
        columns = f"# {'group':<5} {'cell':<20} {'master':<16} {'x (um)':>9} {'y (um)':>9}"
        out.write(columns + ("  serves\n" if used is not None else "\n"))
        for group in sorted(groups):
            for name in sorted(groups[group]):
                master, x, y, _ = comps[name]
                row = f"{group:<7} {name:<20} {master:<16} {x:9.2f} {y:9.2f}"
                if used is not None and name in used:
                    row += "  " + "; ".join(used[name]["serves"])
                out.write(row + "\n")


if __name__ == "__main__":
    main()
