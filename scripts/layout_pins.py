"""Pins of a block as its DEF and its abstract LEF give them, in database units."""
import re


class LayoutError(Exception):
    pass


def read_def_pins(path):
    """Die box, database units per um, and {pin: {direction, use, shapes}} of a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise LayoutError(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise LayoutError(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
        port = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise LayoutError(f"{path}: cannot read pin {words[1]} at '{words[at]}'")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                port = []
                at += 2
            elif key == "LAYER":
                layer, x0, y0, x1, y1 = words[at + 2], words[at + 4], words[at + 5], words[at + 8], words[at + 9]
                port.append((layer, int(x0), int(y0), int(x1), int(y1)))
                at += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                if orientation != "N":
                    raise LayoutError(f"{path}: pin {words[1]} has orientation {orientation}, only N is read")
                pin["shapes"] += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in port]
                at += 7
            else:
                raise LayoutError(f"{path}: cannot read '+ {key}' of pin {words[1]}")
        pins[words[1]] = pin
    return tuple(int(v) for v in die.groups()), int(units.group(1)), pins


def read_def_port_nets(path, names):
    """{net: {cells: [(instance, master, pin)], layers: {layer of its wires}}} of the named nets of a DEF."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (components and section):
        raise LayoutError(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        name, body = match.groups()
        if name not in names:
            continue
        cells = []
        for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", body.split("+", 1)[0]):
            if instance == "PIN":
                continue
            if instance not in masters:
                raise LayoutError(f"{path}: net {name} reaches {instance}, which is not a component")
            cells.append((instance, masters[instance], terminal))
        layers = set(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\S+)", body))
        nets[name] = {"cells": cells, "layers": layers}
    missing = sorted(set(names) - set(nets))
    if missing:
        raise LayoutError(f"{path}: no net {' '.join(missing[:5])}")
    return nets


def read_lef_macro(path):
    """Database units per um, size, {pin: {direction, use, shapes, antenna}} and obstruction shapes of a one-macro LEF."""
    units, size, pins, obstructions = None, None, {}, []
    pin = layer = None
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "DATABASE":
            units = int(words[2])
        elif key == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = pins.setdefault(words[1], {"direction": "INOUT", "use": "SIGNAL", "shapes": [], "antenna": []})
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            if len(words) not in (2, 4) or words[2:3] not in ([], ["LAYER"]):
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            pin["antenna"].append((key, float(words[1]), words[3] if len(words) == 4 else None))
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if units is None or not (pin is not None or in_obs):
                raise LayoutError(f"{path}:{number}: a RECT outside a pin or obstruction")
            shape = (layer, *(round(float(w) * units) for w in words[1:5]))
            (obstructions if in_obs else pin["shapes"]).append(shape)
        elif key in ("POLYGON", "VIA"):
            raise LayoutError(f"{path}:{number}: {key} is not read")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] != "PORT":
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if units is None or size is None:
        raise LayoutError(f"{path}: no DATABASE MICRONS or SIZE")
    return units, size, pins, obstructions


def edge(shape, die):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    for name, touches in (("north", y1 == die[3]), ("east", x1 == die[2]), ("south", y0 == die[1]), ("west", x0 == die[0])):
        if touches:
            return name
    return None
