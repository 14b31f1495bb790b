#!/usr/bin/env python3
"""Cut the pins out of the whole-layer obstructions of an abstract LEF.

write_abstract_lef -bloat_occupied_layers closes each layer in use with one
rectangle over the whole block, the block's own pins included, and a reader
that honours the obstruction cannot reach a pin under it.  Each layer's
obstruction is written again as the block outline less every pin shape on that
layer, grown by the layer's pitch, so that no wire of the top fits between a pin
and the obstruction.
"""
import argparse
import collections
import re
import sys

from layout_pins import LayoutError, read_lef_macro


def layer_pitches(tech_lef):
    pitches, layer = {}, None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = max(float(w) for w in words[1:])
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
    return pitches


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, cut in vertical slabs and joined across them."""
    x0, y0, x1, y1 = outline
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x0, x1, *(hole[0] for hole in holes), *(hole[2] for hole in holes)})
    rects, open_rects = [], {}
    for left, right in zip(edges, edges[1:]):
        spans, y = [], y0
        for bottom, top in sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left):
            if bottom > y:
                spans.append((y, bottom))
            y = max(y, top)
        if y < y1:
            spans.append((y, y1))
        still_open = {}
        for span in spans:
            index = open_rects.get(span)
            if index is not None and rects[index][2] == left:
                rects[index][2] = right
            else:
                index = len(rects)
                rects.append([left, span[0], right, span[1]])
            still_open[span] = index
        open_rects = still_open
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        units, size, pins, obstructions = read_lef_macro(args.lef)
    except LayoutError as error:
        sys.exit(f"FAIL {error}")
    pitches = layer_pitches(args.tech_lef)
    layers = list(dict.fromkeys(shape[0] for shape in obstructions))
    missing = [layer for layer in layers if layer not in pitches]
    if not layers or missing:
        sys.exit(f"FAIL {args.lef}: no obstruction, or no pitch for {missing}")

    holes = collections.defaultdict(list)
    for pin in pins.values():
        for layer, a, b, c, d in pin["shapes"]:
            grow = round(pitches.get(layer, 0) * units)
            holes[layer].append((a - grow, b - grow, c + grow, d + grow))

    um = lambda value: f"{value / units:.3f}".rstrip("0").rstrip(".")
    lines = ["  OBS"]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract((0, 0, *size), holes[layer]):
            lines.append("     RECT  " + " ".join(um(value) for value in rect) + " ;")
    lines.append("  END")

    text = open(args.lef).read()
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"FAIL {args.lef}: found {count} obstruction sections, not one")
    with open(args.output, "w") as file:
        file.write(text)
    print(f"{args.output}: obstructions on {' '.join(layers)}, {sum(map(len, holes.values()))} pin shapes cut out")


if __name__ == "__main__":
    main()
