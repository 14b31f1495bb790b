"""Draw the placed block with its standard cells coloured by unit, the macros outlined and labelled, and the pins.

Run with KLayout's Python ($PYTHON_EXE). Registers keep their unit's path in their names, but most logic cells
of the flat netlist are only numbered, so a cell without a unit name takes the unit of its nearest named
neighbours through signal nets. Clock, scan, reset and high-fanout nets are not followed, because they join
every unit.
"""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# legend name, instance prefixes, colour
UNITS = [
    ("probe", ["u_probe"], 0xFF3B3B),
    ("align", ["u_align"], 0x3D7BFF),
    ("cancel", ["u_cancel"], 0x2EC45A),
    ("lanes", [f"u_lane{lane}" for lane in range(6)], 0xFFD21F),
    ("hits", ["u_hits"], 0xFF4FE8),
    ("update", ["u_update"], 0xFF8C1A),
    ("ring", ["u_ring"], 0x2EE0F0),
    ("regs", ["u_regs"], 0xB08CFF),
    ("ctrl", ["u_ctrl"], 0xC8FF8C),
]

# name, fill, frame, dither pattern (0 solid, 1 hollow); later entries are drawn over earlier ones
STYLES = [("other", 0x6E6E6E, 0x6E6E6E, 0)] + [(unit, colour, colour, 0) for unit, _, colour in UNITS] + [
    ("spares", 0x000000, 0xFFFFFF, 0),
    ("macro", 0x262A33, 0xE8E8E8, 0),
    ("die", 0x000000, 0x9A9A9A, 1),
    ("pins", 0xFFFFFF, 0xFFFFFF, 0),
    ("text", 0xF0F0F0, 0xF0F0F0, 0),
    ("halo", 0x000000, 0x000000, 0),
    ("changed nets", 0xFFFFFF, 0xFFFFFF, 0),
    ("used spares", 0xFF2020, 0xFFFFFF, 0),
]
# frame widths in pixels; the changed nets are drawn over a wider black line so that they show on any unit
LINE_WIDTHS = {"halo": 5, "changed nets": 2}
# a stroke font of KLayout's, which scales with the text size
TEXT_FONT = 2

# repair buffers are drawn grey, but still carry a unit to their neighbours
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|input|output|split|wire|ANTENNA)_?\d")
CLOCK = re.compile(r"^(clkbuf|clkload|delaybuf|clone)")
# spare groups are drawn as squares of at least this size in um, or they would not show
SPARE = re.compile(r"^spare_(g\d+)_")
SPARE_MARK = 30
FILL = re.compile(r"^sg13g2_(fill|decap)")
SKIPPED_PINS = {"CLK", "GCLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B"}
FANOUT_LIMIT = 32


def fail(message):
    sys.exit(f"unit_picture: {message}")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return int(match[1]), match[2]


def check_count(name, found, declared):
    if found != declared:
        fail(f"{found} {name} read, {declared} declared")


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    declared, body = section(text, "COMPONENTS")
    components = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body):
        components[name] = (master, int(x), int(y), orient)
    check_count("placed components", len(components), declared)

    declared, body = section(text, "PINS")
    statements = body.split(";")[:-1]
    check_count("pins", len(statements), declared)
    pins = []
    for statement in statements:
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            fail(f"pin {statement.split()[1]} has no place")
        pins.append((int(placed[1]), int(placed[2])))

    # a net's connections come before its first option, and its routing ends at the semicolon
    declared, body = section(text, "NETS")
    statements = body.split(";")[:-1]
    check_count("nets", len(statements), declared)
    nets = {}
    for statement in statements:
        head = statement.split("+", 1)[0]
        nets[head.split()[1]] = (statement, [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                                             if inst != "PIN"])
    return scale, die, components, pins, nets


def read_nets(path):
    declared, body = section(open(path).read(), "NETS")
    statements = body.split(";")[:-1]
    check_count("nets", len(statements), declared)
    return {statement.split("+", 1)[0].split()[1]: statement for statement in statements}


def wiring(statement):
    start = statement.find("+ ROUTED")
    if start < 0:
        return []
    routing = re.split(r"\+ (?!ROUTED|FIXED|COVER)", statement[start:])[0]
    return [" ".join(part.split()) for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", routing) if part.strip()]


# a via or a patch has a single point
def segment_points(segment):
    segment = re.sub(r"(RECT|VIRTUAL) \([^)]*\)", "", segment)
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", segment):
        previous = points[-1] if points else (None, None)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    if None in (value for point in points for value in point):
        fail(f"unreadable wire segment: {segment}")
    return points


def read_used(path, components):
    used = set()
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            fail(f"unreadable line in {path}: {line.rstrip()}")
        cell, master = fields[:2]
        if cell not in components or not SPARE.match(cell):
            fail(f"used spare {cell} is not a spare cell of the DEF")
        if components[cell][0] != master:
            fail(f"used spare {cell} is a {components[cell][0]}, not a {master}")
        used.add(cell)
    if not used:
        fail(f"no used spares in {path}")
    return used


def changed_wiring(path, nets, before_path):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2 or fields[1] not in ("whole", "branch") or (fields[1] == "branch") != (len(fields) == 3):
            fail(f"unreadable line in {path}: {line.rstrip()}")
        if fields[0] not in nets:
            fail(f"changed net {fields[0]} is not in the DEF")
        rows.append(fields)
    if not rows:
        fail(f"no changed nets in {path}")
    branches = [fields for fields in rows if fields[1] == "branch"]
    if branches and not before_path:
        fail("branch nets need --before, the DEF that the change was made on")
    before = read_nets(before_path) if branches else {}

    segments = {}
    for name, kind, *pins in rows:
        statement, connections = nets[name]
        segments[name] = wiring(statement)
        if kind == "whole":
            continue
        for pin in pins[0].split(","):
            if tuple(pin.split()) not in connections:
                fail(f"new pin {pin} is not on net {name}")
        if name not in before:
            fail(f"branch net {name} is not in {before_path}")
        # a branch net keeps its earlier wiring, so only the segments that the earlier DEF lacks are drawn
        earlier = wiring(before[name])
        segments[name] = [segment for segment in segments[name] if segment not in earlier]
        if not segments[name]:
            fail(f"branch net {name} has no wiring that {before_path} lacks")
    print(f"changed  {len(rows):6d} nets, {len(branches)} of them branches, "
          f"{sum(not found for found in segments.values())} without wiring, "
          f"{sum(len(found) for found in segments.values())} wire segments and vias")
    return segments


def named_unit(name):
    for unit, prefixes, _ in UNITS:
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            return unit
    # the top's own registers and the memory wrappers' tie cells
    if "." in name or "$_" in name:
        return "other"
    return None


def assign_units(cells, nets):
    units = {name: named_unit(name) for name in cells if named_unit(name)}
    named = len(units)

    neighbours = collections.defaultdict(set)
    for _, net in nets.values():
        members = [inst for inst, pin in net if inst in cells and pin not in SKIPPED_PINS]
        if 1 < len(members) <= FANOUT_LIMIT:
            for inst in members:
                neighbours[inst].update(members)

    # breadth first from every named cell at once; a cell reached from several units takes the most votes
    frontier = set(units)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    votes[other][units[name]] += 1
        for name, counter in votes.items():
            units[name] = max(sorted(counter), key=counter.get)
        frontier = set(votes)

    print(f"{len(cells)} cells: {named} named, {len(units) - named} given a unit by their nets, "
          f"{len(cells) - len(units)} not reached")
    return units


def macro_label(name):
    parts = name.replace("\\", "").split(".")
    if re.fullmatch(r"u_est\d", parts[0]):
        return parts[0][2:]
    if parts[0] == "u_hits":
        return "hits"
    lane = re.fullmatch(r"u_lane(\d)", parts[0])
    if lane and len(parts) > 1 and parts[1] in ("u_acc_i", "u_acc_q"):
        return f"lane{lane[1]} {parts[1][-1].upper()}"
    fail(f"no label for macro {name}")


def add_text(shapes, text, x, y, height, centred=False):
    label = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
    label.size = round(height)
    label.font = TEXT_FONT
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of used spares, marked at their places")
    parser.add_argument("--changed", help="list of changed nets, whose wiring is drawn")
    parser.add_argument("--before", help="DEF that the change was made on, for the branches of changed nets")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    scale, die, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    used = read_used(args.used, components) if args.used else set()
    changed = changed_wiring(args.changed, nets, args.before) if args.changed else {}
    macros = {name for name, (master, *_) in components.items() if master.startswith("RM_IHPSG13")}
    if len(macros) != 16:
        fail(f"{len(macros)} macros, 16 expected")
    cells = {name for name, (master, *_) in components.items()
             if name not in macros and not FILL.match(master) and not CLOCK.match(name) and not SPARE.match(name)}
    units = assign_units(cells, nets)

    def um(value):
        return round(value * scale)

    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("dcal")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}

    # cells and macros; spares only widen their group's square
    drawn = collections.Counter()
    groups = {}
    for name, (master, x, y, orient) in components.items():
        if FILL.match(master):
            continue
        width, height = (um(v) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        spare = SPARE.match(name)
        if spare:
            groups[spare[1]] = groups.get(spare[1], box) + box
            if name in used:
                centre, half = box.center(), um(SPARE_MARK) // 2
                top.shapes(layers["used spares"]).insert(
                    db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            continue
        if name in macros:
            top.shapes(layers["macro"]).insert(box)
            add_text(top.shapes(layers["text"]), macro_label(name), box.center().x, box.center().y,
                     min(box.height() * 0.42, um(60)), centred=True)
            continue
        style = "other" if REPAIR.match(name) else units.get(name, "other")
        top.shapes(layers[style]).insert(box)
        drawn[style] += 1
    for style, *_ in STYLES[:len(UNITS) + 1]:
        print(f"{style:8} {drawn[style]:6d}")
        if not drawn[style]:
            fail(f"no cells drawn for {style}")

    for box in groups.values():
        centre, half = box.center(), max(box.width(), box.height(), um(SPARE_MARK)) // 2
        top.shapes(layers["spares"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    print(f"spares   {len(groups):6d} groups")
    if used:
        print(f"used     {len(used):6d} spares")

    for segments in changed.values():
        for segment in segments:
            points = segment_points(segment)
            if len(points) > 1:
                path = db.Path([db.Point(x, y) for x, y in points], 0)
                top.shapes(layers["halo"]).insert(path)
                top.shapes(layers["changed nets"]).insert(path)

    die_box = db.Box(*die)
    top.shapes(layers["die"]).insert(die_box)

    # pins as ticks outside the nearest die edge
    tick, half = um(32), um(4)
    for x, y in pins:
        edge = min((x - die_box.left, "west"), (die_box.right - x, "east"),
                   (y - die_box.bottom, "south"), (die_box.top - y, "north"))[1]
        top.shapes(layers["pins"]).insert({
            "west": db.Box(die_box.left - tick, y - half, die_box.left, y + half),
            "east": db.Box(die_box.right, y - half, die_box.right + tick, y + half),
            "south": db.Box(x - half, die_box.bottom - tick, x + half, die_box.bottom),
            "north": db.Box(x - half, die_box.top, x + half, die_box.top + tick),
        }[edge])
    if not pins:
        fail("no signal pins")

    # legend in rows of six columns below the die, a long name taking two, then the title
    entries = [unit for unit, *_ in UNITS] + ["other", "pins"] + (["spares"] if groups else [])
    entries += (["used spares"] if used else []) + (["changed nets"] if changed else [])
    column = die_box.width() // 6
    swatch = um(56)
    row, place = 0, 0
    for entry in entries:
        span = 1 if len(entry) <= 7 else 2
        if place + span > 6:
            row, place = row + 1, 0
        x = die_box.left + place * column
        y = die_box.bottom - um(135) - row * um(105)
        if entry == "changed nets":
            line = db.Path([db.Point(x, y), db.Point(x + swatch, y)], 0)
            top.shapes(layers["halo"]).insert(line)
            top.shapes(layers[entry]).insert(line)
        else:
            top.shapes(layers[entry]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        add_text(top.shapes(layers["text"]), entry, x + swatch + um(30), y, um(50))
        place += span
    rows = row + 1
    add_text(top.shapes(layers["text"]), args.title, die_box.left, die_box.bottom - um(135 + rows * 105), um(46))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        if name in LINE_WIDTHS:
            node.width = LINE_WIDTHS[name]
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die_box.left / scale - 60, die_box.bottom / scale - 200 - rows * 105,
                   die_box.right / scale + 60, die_box.top / scale + 60)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, area, False)


if __name__ == "__main__":
    main()
