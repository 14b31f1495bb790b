#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan plan.

Checks utilization over the core, macro places, orientations and keep-outs, the
VDD straps over both supply bands of each macro, pin edges and order, the scan
chains and their clocks, and the routing layers.  Exits 1 on any failure.
"""
import argparse
import collections
import math
import os
import re
import subprocess
import sys

SETTINGS = """
source [lindex $argv 0]
foreach name {die_area core_area target_utilization utilization_tolerance macro_table macro_halo
              pin_table pin_layers pin_free_north_west scan_chains sync_first_stages signal_layers
              tech_lef cell_lef macro_lefs density_caps} {
  puts "$name\\t[string map {\\n " "} [set $name]]"
}
"""
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
ROW_HEIGHT = 3.78


def tcl_list(text):
    """Split a Tcl list into words, keeping braced groups as text."""
    words, i, n = [], 0, len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 2 if text[j] == "\\" else 1
            words.append(text[i:j].replace("\\", ""))
            i = j
    return words


def read_settings(path):
    script = SETTINGS.replace("[lindex $argv 0]", "{%s}" % path)
    out = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if out.returncode:
        sys.exit(f"FAIL settings: {out.stderr.strip()}")
    return dict(line.split("\t", 1) for line in out.stdout.splitlines())


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "rects": collections.defaultdict(list)}
                pin = None
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT":
                cells[name]["rects"][pin].append(tuple(float(w) for w in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    comps = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
        comps[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    for name, master in re.findall(r"^\s+- (\S+) (\S+) ;", section(text, "COMPONENTS"), re.M):
        comps.setdefault(name.replace("\\", ""), (master, "UNPLACED", 0.0, 0.0, "N"))
    pins = {}
    for entry in ("\n" + section(text, "PINS")).split("\n    - ")[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            pins[name.replace("\\", "")] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
        elif layer:
            pins.setdefault(name.replace("\\", ""), (layer.group(1), None, None))
    nets = {}
    for entry in ("\n" + section(text, "NETS")).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        nets[name] = [(i.replace("\\", ""), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
    blockages = []
    for partial, comp, box in re.findall(
            r"- PLACEMENT(?: \+ PARTIAL (\S+))?(?: \+ COMPONENT (\S+))? RECT (\( .*? \) \( .*? \))", section(text, "BLOCKAGES")):
        coords = [float(v) / units for v in re.findall(r"-?\d+", box)]
        blockages.append((comp.replace("\\", ""), float(partial) if partial else 100.0, coords))
    special = section(text, "SPECIALNETS")
    return dict(text=text, units=units, die=die, comps=comps, pins=pins, nets=nets,
                blockages=blockages, special=special)


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        self.failures += not ok


def macro_box(cells, master, x, y):
    width, height = cells[master]["size"]
    return (x, y, x + width, y + height)


def supply_bands(cells, master, orient, y):
    """The y ranges of the VDD! band next to the pins and the VDDARRAY! band, turned as placed."""
    height = cells[master]["size"][1]
    rects = cells[master]["rects"]
    # most VDD! stripes stop at the band's edge; a few run the full height
    vdd = collections.Counter((r[1], r[3]) for r in rects["VDD!"]).most_common(1)[0][0]
    array = collections.Counter((r[1], r[3]) for r in rects["VDDARRAY!"]).most_common(1)[0][0]
    if orient == "MX":
        vdd = (height - vdd[1], height - vdd[0])
        array = (height - array[1], height - array[0])
    return [(y + vdd[0], y + vdd[1]), (y + array[0], y + array[1])]


def metal5_straps(special, net, units):
    match = re.search(rf"^    - {net} .*?(?=^    - |\Z)", special, re.S | re.M)
    block = match.group(0) if match else ""
    straps = []
    for width, x0, y0, x1, y1 in re.findall(
            r"Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        x1 = x0 if x1 == "*" else x1
        if y1 in ("*", y0) and float(x1) > float(x0):
            straps.append((float(x0) / units, float(x1) / units, float(y0) / units, float(width) / units))
    return straps


def expand(names):
    ports = []
    for name in tcl_list(names):
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if match:
            bus, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            ports += [f"{bus}[{bit}]" for bit in range(high, low + step, step)]
        else:
            ports.append(name)
    return ports


def check(settings, design, cells, check):
    comps, pins, nets = design["comps"], design["pins"], design["nets"]
    die = [float(v) for v in tcl_list(settings["die_area"])]
    core = [float(v) for v in tcl_list(settings["core_area"])]
    check(design["die"] == die, f"die {design['die']} is {die}")

    # utilization over the core; the spare cells are a reserve for later fixes, so they count apart like fill
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(math.prod(cells[c[0]]["size"]) for n, c in comps.items()
               if c[0] in cells and not re.match(r"sg13g2_(fill|decap)", c[0]) and not n.startswith("spare_g"))
    spares = sum(math.prod(cells[c[0]]["size"]) for n, c in comps.items() if c[0] in cells and n.startswith("spare_g"))
    utilization = 100.0 * area / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check(abs(utilization - target) <= tolerance,
          f"utilization over the core {utilization:.1f}% within {tolerance:g} of {target:g}%, "
          f"and {100.0 * spares / core_area:.2f}% more of spare cells")

    # macros: place, orientation, keep-out, supply straps
    halo = float(settings["macro_halo"])
    straps = metal5_straps(design["special"], "VDD", design["units"])
    keepouts = {name: box for name, density, box in design["blockages"] if name and density == 100.0}
    table = [tcl_list(row) for row in tcl_list(settings["macro_table"])]
    placed_macros = {n for n, c in comps.items() if c[0].startswith("RM_IHPSG13")}
    check(placed_macros == {row[0].replace("/", ".") for row in table},
          f"{len(placed_macros)} macros, each with a row of the floorplan table")
    boxes = []
    for path, master, x, y, orient in table:
        name = path.replace("/", ".")
        comp = comps.get(name)
        if not comp:
            check(False, f"macro {path} is in the design")
            continue
        ok = (comp[0] == master and comp[1] == "FIXED" and abs(comp[2] - float(x)) < 0.001
              and abs(comp[3] - float(y)) < 0.001 and ORIENT.get(comp[4]) == orient)
        check(ok, f"macro {path} {master} fixed at ({x}, {y}) {orient}")
        box = macro_box(cells, master, comp[2], comp[3])
        boxes.append(box)
        want = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), box[2] + halo, box[3] + halo)
        have = keepouts.get(name)
        # a keep-out ends at the last whole row, which may lie up to a row height inside the core's edge
        check(have is not None and have[0] <= want[0] + 0.5 and have[1] <= want[1] + 0.5
              and have[2] >= min(want[2], core[2]) - ROW_HEIGHT and have[3] >= min(want[3], core[3]) - ROW_HEIGHT,
              f"macro {path} has a keep-out of {halo:g} um")
        for low, high in supply_bands(cells, master, orient, float(y)):
            over = [s for s in straps if min(s[1], box[2]) - max(s[0], box[0]) >= 10
                    and low <= s[2] + s[3] / 2 and s[2] - s[3] / 2 <= high]
            check(bool(over), f"macro {path} has a VDD Metal5 strap over its band {low:.1f} to {high:.1f}")
    # global placement may leave cells in a halo, which legalization clears; none may sit on a macro
    inside = in_halo = 0
    for name, comp in comps.items():
        if comp[0] in cells and not comp[0].startswith("RM_IHPSG13") and comp[1] != "UNPLACED":
            width, height = cells[comp[0]]["size"]
            cx, cy = comp[2] + width / 2, comp[3] + height / 2
            inside += any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes)
            in_halo += any(b[0] - halo < cx < b[2] + halo and b[1] - halo < cy < b[3] + halo for b in boxes)
    check(inside == 0, f"no cell on a macro ({inside} found, {in_halo - inside} more in halos)")
    for cap in tcl_list(settings["density_caps"]):
        name, box, percent = tcl_list(cap)
        x0, y0, x1, y1 = (float(v) for v in tcl_list(box))
        used = 0.0
        for comp in comps.values():
            if comp[0] in cells and not re.match(r"RM_IHPSG13|sg13g2_(fill|decap)", comp[0]) and comp[1] != "UNPLACED":
                width, height = cells[comp[0]]["size"]
                if x0 <= comp[2] + width / 2 < x1 and y0 <= comp[3] + height / 2 < y1:
                    used += width * height
        density = 100.0 * used / ((x1 - x0) * (y1 - y0))
        check(density < float(percent), f"{name} density {density:.1f}% below {percent}%")
    unplaced = [n for n, c in comps.items() if c[1] == "UNPLACED"]
    check(not unplaced, f"every cell is placed ({len(unplaced)} are not)")

    # pins by edge and in the team's order
    layers = dict(zip(*[iter(tcl_list(settings["pin_layers"]))] * 2))
    free_west = float(settings["pin_free_north_west"])
    listed = set()
    for group in tcl_list(settings["pin_table"]):
        edge, first, last, names = tcl_list(group)
        ports = expand(names)
        listed.update(ports)
        along = []
        for port in ports:
            layer, x, y = pins.get(port, (None, None, None))
            if x is None:
                check(False, f"pin {port} is placed")
                continue
            on_edge = {"west": x <= die[0] + 1, "east": x >= die[2] - 1,
                       "south": y <= die[1] + 1, "north": y >= die[3] - 1}[edge]
            if not on_edge or layer != layers[edge]:
                check(False, f"pin {port} on the {edge} edge on {layers[edge]} (at {x}, {y} on {layer})")
            along.append(y if edge in ("west", "east") else x)
        descending = float(first) > float(last)
        ordered = all((b < a) if descending else (b > a) for a, b in zip(along, along[1:]))
        check(ordered and len(along) == len(ports), f"{len(ports)} pins {names} in order on the {edge} edge")
    signal_pins = {p for p, v in pins.items() if p not in ("VDD", "VSS")}
    check(signal_pins == listed, "every port is in the pin table")
    north_west = [p for p, v in pins.items() if v[2] is not None and v[2] >= die[3] - 1 and v[1] < free_west]
    check(not north_west, f"the north edge west of {free_west:g} um is free ({north_west})")

    # scan chains
    pin_net = {}
    loads = collections.defaultdict(list)
    driver = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            pin_net[inst, pin] = net
            if inst == "PIN":
                continue
            direction = cells.get(comps.get(inst, ("",))[0], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return comps[inst][0]

    def clock_of(net):
        for _ in range(64):
            if ("PIN", net) in pin_net or any(i == "PIN" for i, p in nets.get(net, [])):
                return [p for i, p in nets[net] if i == "PIN"][0]
            if net not in driver:
                return None
            inst, _ = driver[net]
            cell = master(inst)
            if re.match(r"sg13g2_s?lgcp", cell):
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"sg13g2_(buf|inv)", cell):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    def next_scan(net):
        """Scan inputs and output ports that a net reaches through buffers, delay cells and inverters."""
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [p for i, p in nets.get(net, []) if i == "PIN"]
            for inst, pin in loads[net]:
                cell = master(inst)
                if pin == "SCD":
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|dlygate)", cell) and (inst, "X") in pin_net:
                    todo.append(pin_net[inst, "X"])
                elif re.match(r"sg13g2_inv", cell) and (inst, "Y") in pin_net:
                    todo.append(pin_net[inst, "Y"])
        return found, ports

    scan_flops = {n for n, c in comps.items() if re.match(r"sg13g2_sdf", c[0])}
    patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in
                [w.replace("\\[", "[").replace("\\]", "]") for w in tcl_list(settings["sync_first_stages"])]]
    chained = set()
    lengths = collections.defaultdict(list)
    for entry in tcl_list(settings["scan_chains"]):
        number, clock = tcl_list(entry)
        net = pin_net.get(("PIN", f"scan_in[{number}]"))
        chain, ports = [], []
        for _ in range(len(scan_flops) + 1):
            found, ports = next_scan(net) if net else ([], [])
            if len(found) != 1:
                break
            chain.append(found[0])
            net = pin_net.get((found[0], "Q"))
        ends_out = f"scan_out[{number}]" in ports and not found
        clocks = collections.Counter(clock_of(pin_net.get((f, "CLK"))) for f in chain)
        last = chain[-1] if chain else ""
        stop = "" if ends_out else f", stops at net {net} with scan inputs {found} and ports {ports}"
        check(ends_out and len(chain) > 0,
              f"chain {number} runs from scan_in[{number}] through {len(chain)} flops to scan_out[{number}]{stop}")
        check(list(clocks) == [clock], f"chain {number} is clocked by {clock} alone ({dict(clocks)})")
        check(not any(p.match(last) for p in patterns), f"chain {number} does not end on a synchronizer first stage ({last})")
        chained.update(chain)
        lengths[clock].append(len(chain))
    for clock, sizes in lengths.items():
        check(max(sizes) - min(sizes) <= 1, f"chains on {clock} are balanced ({sizes})")
    check(chained == scan_flops, f"every scan flop is on a chain ({len(scan_flops - chained)} are not)")

    # routing layers
    check(settings["signal_layers"] == "Metal1-TopMetal1", f"signal layers Metal1 to TopMetal1 ({settings['signal_layers']})")
    top2 = len(re.findall(r"\bTopMetal2\b|\bTopVia2\b", design["text"].split("\nCOMPONENTS")[1]))
    check(top2 == 0, f"nothing on TopMetal2 ({top2} shapes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    cells = read_lef([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
    design = read_def(args.def_file)
    result = Check()
    check(settings, design, cells, result)
    print(f"{result.failures} failed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
