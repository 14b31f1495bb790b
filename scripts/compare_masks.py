#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class MaskError(Exception):
    pass


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer names from {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source, name = node.findtext("source"), node.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    if not names:
        raise MaskError(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: cannot read it: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise MaskError(f"{path}: no cell {top_name} (top cells: {tops})")
    if top.bbox().empty():
        raise MaskError(f"{path}: cell {top_name} holds no shapes")
    return layout, top


def flat_counts(layout, top, layers, flags):
    # shapes per layer of each cell, times its placements, bottom up
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = [sum(1 for _ in cell.shapes(layer).each(flags)) if flags else cell.shapes(layer).size()
               for layer in layers]
        placements = collections.Counter()
        for instance in cell.each_inst():
            placements[instance.cell_index] += instance.cell_inst.size()
        for child, times in placements.items():
            own = [mine + times * theirs for mine, theirs in zip(own, counts[child])]
        counts[index] = own
    return counts[top.cell_index()]


def flat_labels(layout, top, layer):
    shapes = db.RecursiveShapeIterator(layout, top, layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        yield text.string, text.x, text.y
        shapes.next()


def labels_differ(layout_a, top_a, layer_a, layout_b, top_b, layer_b):
    left = collections.Counter(flat_labels(layout_a, top_a, layer_a))
    for label in flat_labels(layout_b, top_b, layer_b):
        if not left[label]:
            return True
        left[label] -= 1
    return any(left.values())


def compare(args):
    names = read_layer_names(args.layers)
    layout_a, top_a = read_layout(args.a, args.top)
    layout_b, top_b = read_layout(args.b, args.top)
    if layout_a.dbu != layout_b.dbu:
        raise MaskError(f"database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")

    keys = sorted({(info.layer, info.datatype)
                   for layout in (layout_a, layout_b)
                   for info in map(layout.get_info, layout.layer_indexes())})
    layers_a = [layout_a.layer(*key) for key in keys]
    layers_b = [layout_b.layer(*key) for key in keys]

    # exclusive or of each layer, flat, in tiles
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    sums = []
    for number, (layer_a, layer_b) in enumerate(zip(layers_a, layers_b)):
        sums.append(AreaSum())
        processor.input(f"a{number}", layout_a, top_a.cell_index(), layer_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), layer_b)
        processor.output(f"xor{number}", sums[-1])
        processor.queue(f"_output(xor{number}, (a{number} ^ b{number}).area(_tile.bbox))")
    processor.execute("mask comparison")

    shapes_a = flat_counts(layout_a, top_a, layers_a, 0)
    shapes_b = flat_counts(layout_b, top_b, layers_b, 0)
    # labels are compared only where the counts and the shapes leave the answer open
    texts_a = flat_counts(layout_a, top_a, layers_a, db.Shapes.STexts)
    texts_b = flat_counts(layout_b, top_b, layers_b, db.Shapes.STexts)
    moved = set()
    for number in range(len(keys)):
        if texts_a[number] != texts_b[number]:
            moved.add(number)
        elif texts_a[number] and not sums[number].total:
            if labels_differ(layout_a, top_a, layers_a[number], layout_b, top_b, layers_b[number]):
                moved.add(number)

    rows = []
    square = layout_a.dbu * layout_a.dbu
    for number, key in enumerate(keys):
        area = sums[number].total
        rows.append({"layer": key[0], "datatype": key[1], "name": names.get(key, "-"),
                     "a": shapes_a[number], "b": shapes_b[number], "area": area * square,
                     "geometry": area != 0, "labels": number in moved})
    return rows


def write_report(rows, args, out):
    out.write(f"A: {args.a}\nB: {args.b}\ntop cell: {args.top}, flattened\n\n")
    header = ("layer", "datatype", "name", "shapes in A", "shapes in B", "A xor B (um2)", "changed")
    lines = [(str(row["layer"]), str(row["datatype"]), row["name"], str(row["a"]), str(row["b"]),
              f"{row['area']:.6f}", "yes" if row["geometry"] else "labels only" if row["labels"] else "no")
             for row in rows]
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    for cells in [header] + lines:
        out.write("  ".join(cell.ljust(width) if column in (2, 6) else cell.rjust(width)
                            for column, (cell, width) in enumerate(zip(cells, widths))).rstrip() + "\n")

    masks = [f"{row['name']} {row['layer']}/{row['datatype']}" for row in rows if row["geometry"]]
    labels = [f"{row['name']} {row['layer']}/{row['datatype']}" for row in rows if row["labels"] and not row["geometry"]]
    if masks:
        verdict = f"{len(masks)} of {len(rows)} layers changed: {', '.join(masks)}"
    elif labels:
        verdict = f"no mask changed in {len(rows)} layers"
    else:
        verdict = f"no change in {len(rows)} layers"
    if labels:
        verdict += f"; labels only: {', '.join(labels)}"
    out.write(f"\nverdict: {verdict}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layer by layer on the flattened top cell.")
    parser.add_argument("a", help="first GDS")
    parser.add_argument("b", help="second GDS")
    parser.add_argument("--top", default="dcal")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for layer names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        rows = compare(args)
    except MaskError as error:
        sys.exit(f"FAIL {error}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        write_report(rows, args, out)
    with open(args.out) as report:
        print(report.read().splitlines()[-1])
    print(f"{len(rows)} layers compared in {time.monotonic() - start:.0f} s, report {args.out}")


if __name__ == "__main__":
    main()
