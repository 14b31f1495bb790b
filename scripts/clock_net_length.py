#!/usr/bin/env python3
"""Routed length of the longest clock nets of a DEF, by layer, with each net's routing rule."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--nets", nargs="*", default=[], help="nets to report whatever their length")
parser.add_argument("--longest", type=int, default=5)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    raise SystemExit(f"FAIL {args.def_file}: no NETS section")

rows = []
for block in section.group(1).split("\n    - ")[1:]:
    name = block.split()[0]
    if "USE CLOCK" not in block:
        continue
    layers = {}
    for segment in re.finditer(r"(?:ROUTED|NEW) (\S+)(?: \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2)):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                layers[segment.group(1)] = layers.get(segment.group(1), 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    rows.append((sum(layers.values()) / units, name, layers, rule.group(1) if rule else "default"))

missing = set(args.nets) - {row[1] for row in rows}
if missing:
    raise SystemExit(f"FAIL {args.def_file}: no routed clock net {' '.join(sorted(missing))}")
rows.sort(reverse=True)
chosen = [row for row in rows if row[1] in args.nets] + [row for row in rows[:args.longest] if row[1] not in args.nets]
print(f"{'net':28} {'um':>7}  {'rule':12} by layer (um)")
for length, name, layers, rule in chosen:
    parts = ", ".join(f"{layer} {value / units:.0f}" for layer, value in sorted(layers.items(), key=lambda item: -item[1])
                      if value >= units)
    print(f"{name:28} {length:7.0f}  {rule:12} {parts}")
