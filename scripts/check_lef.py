#!/usr/bin/env python3
"""Hold an abstract LEF to the DEF it was written from.

The LEF must have the DEF's die size and exactly its pins, each with the same
direction, use and shapes (layer and position), every signal pin on the same
edge of the die.  Obstructions must close each of the named layers, leave every
pin shape clear, and nothing may lie on the free layers.  Every input must carry
ANTENNAGATEAREA and every output ANTENNADIFFAREA, and each such area must be the
sum that the cell LEFs give for the cell pins on the pin's net in the DEF, on the
highest layer of that net's wires.  A cell pin without an antenna area in the
cell LEFs fails.  Exits 1 on any failure.
"""
import argparse
import sys

from layout_pins import LayoutError, edge, read_def_pins, read_def_port_nets, read_lef_macro

AREA_TOLERANCE = 0.0005
REQUIRED = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def routing_layers(tech_lef):
    layers, layer = [], None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words == ["TYPE", "ROUTING"] and layer and layer not in layers:
            layers.append(layer)
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
    return layers


def read_cell_antennas(paths):
    """{cell: {pin: {kind: area}}} of the cell and macro LEFs."""
    cells, cell, pin, pin_name = {}, None, None, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                cell, pin = cells.setdefault(words[1], {}), None
            elif words[:1] == ["PIN"] and cell is not None:
                pin, pin_name = cell.setdefault(words[1], {}), words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and pin is not None:
                # the kit repeats a pin's area on each layer it is seen from, so the largest is the pin's own
                pin[words[0]] = max(pin.get(words[0], 0.0), float(words[1]))
            elif words[:1] == ["END"] and words[1:] == [pin_name]:
                pin = pin_name = None
    return cells


def check_antennas(args, def_pins, lef_pins):
    layers = routing_layers(args.tech_lef)
    cells = read_cell_antennas(args.cells)
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL" and name in lef_pins}
    nets = read_def_port_nets(args.def_file, {pin.get("net", name) for name, pin in signals.items()})

    failures = []
    for name, pin in sorted(signals.items()):
        net = nets[pin.get("net", name)]
        expected = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
        for instance, master, terminal in net["cells"]:
            areas = cells.get(master, {}).get(terminal)
            if not areas:
                failures.append(f"pin {name}: {instance} ({master} {terminal}) has no antenna area in the cell LEFs")
            for kind, area in (areas or {}).items():
                expected[kind] += area

        used = net["layers"] | {shape[0] for shape in pin["shapes"]}
        if not used <= set(layers):
            failures.append(f"pin {name}: its net uses {sorted(used - set(layers))}, not routing layers")
            continue
        top = max(used, key=layers.index)
        for kind, area in expected.items():
            entries = [entry for entry in lef_pins[name]["antenna"] if entry[0] == kind]
            if not entries:
                if kind == REQUIRED.get(pin["direction"]) or area > 0:
                    failures.append(f"pin {name}: no {kind}, the cells on its net give {area:.4f} um2")
            elif len(entries) > 1:
                failures.append(f"pin {name}: {len(entries)} {kind} entries, not one")
            else:
                _, value, layer = entries[0]
                if layer != top or value <= 0 or not abs(value - area) <= AREA_TOLERANCE:
                    failures.append(f"pin {name}: {kind} {value:g} on {layer or 'no layer'}, the cells on its net give "
                                    f"{area:.4f} um2 and its wires reach {top}")
    return failures, len(signals)


def check(args):
    die, def_units, def_pins = read_def_pins(args.def_file)
    units, size, lef_pins, obstructions = read_lef_macro(args.lef)
    if units != def_units:
        return [f"LEF has {units} database units per um, the DEF {def_units}"], ""
    failures = []
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        failures.append(f"LEF size {size[0] / units} by {size[1] / units} um, DEF die {die}")

    for name in sorted(set(def_pins) ^ set(lef_pins)):
        failures.append(f"pin {name} is only in the {'DEF' if name in def_pins else 'LEF'}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            failures.append(f"pin {name}: LEF shapes {sorted(ours['shapes'])} differ from the DEF's {sorted(theirs['shapes'])}")
        if theirs["use"] == "SIGNAL":
            sides = {edge(shape, die) for shape in ours["shapes"]} | {edge(shape, die) for shape in theirs["shapes"]}
            if len(sides) != 1 or None in sides:
                failures.append(f"pin {name}: on edges {sorted(map(str, sides))}, not on one edge of the die")

    closed = {shape[0] for shape in obstructions}
    for layer in args.closed:
        if layer not in closed:
            failures.append(f"no obstruction on {layer}")
    for layer in args.free:
        used = [name for name, pin in lef_pins.items() if any(shape[0] == layer for shape in pin["shapes"])]
        if layer in closed or used:
            failures.append(f"{layer} must stay free: obstruction {layer in closed}, pins {used[:5]}")
    for name, pin in sorted(lef_pins.items()):
        covered = [shape for shape in pin["shapes"] if any(overlaps(shape, block) for block in obstructions)]
        if covered:
            failures.append(f"pin {name}: {len(covered)} shapes lie under an obstruction")
    antenna_failures, signals = check_antennas(args, def_pins, lef_pins)
    failures += antenna_failures
    supply = sum(len(pin["shapes"]) for pin in def_pins.values() if pin["use"] != "SIGNAL")
    return failures, f"size, {len(def_pins)} pins ({supply} supply shapes), obstructions and the antenna areas of {signals} signal pins match"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--closed", nargs="+", default=[], help="layers that obstructions must close")
    parser.add_argument("--free", nargs="+", default=[], help="layers that must hold nothing")
    args = parser.parse_args()
    try:
        failures, summary = check(args)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        failures = [f"cannot compare: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{args.lef}: {summary} {args.def_file}")


if __name__ == "__main__":
    main()
