#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit.

The first netlist keeps each unit's path in the names of its cells; the second is the
flat netlist of the flow, whose total is printed for comparison.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path):
    units = collections.Counter()
    kinds = collections.Counter()
    for cell, name in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit] += 1
        if cell.startswith("RM_IHPSG13"):
            kinds[unit, "macro"] += 1
        elif re.match(r"sg13g2_s?df", cell):
            kinds[unit, "flop"] += 1
    return units, kinds


def main():
    units, kinds = count(sys.argv[1])
    total, _ = count(sys.argv[2])
    print(f"{'unit':12} {'cells':>8} {'flops':>7} {'macros':>7}")
    for unit in sorted(units, key=lambda u: (-units[u], u)):
        print(f"{unit:12} {units[unit]:8d} {kinds[unit, 'flop']:7d} {kinds[unit, 'macro']:7d}")
    print(f"{'all units':12} {sum(units.values()):8d} {sum(v for (u, k), v in kinds.items() if k == 'flop'):7d} "
          f"{sum(v for (u, k), v in kinds.items() if k == 'macro'):7d}")
    print(f"{'netlist':12} {sum(total.values()):8d}")


if __name__ == "__main__":
    main()
