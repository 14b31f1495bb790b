#!/usr/bin/env python3
"""Hold an abstract LEF to the DEF it was written from.

The LEF must have the DEF's die size and exactly its pins, each with the same
direction, use and shapes (layer and position), every signal pin on the same
edge of the die.  Obstructions must close each of the named layers, leave every
pin shape clear, and nothing may lie on the free layers.  Exits 1 on any failure.
"""
import argparse
import sys

from layout_pins import LayoutError, edge, read_def_pins, read_lef_macro


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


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
    supply = sum(len(pin["shapes"]) for pin in def_pins.values() if pin["use"] != "SIGNAL")
    return failures, f"size, {len(def_pins)} pins ({supply} supply shapes) and obstructions match"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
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
