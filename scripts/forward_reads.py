#!/usr/bin/env python3
"""Macro read energy that forwarding makes needless, from the counts of the workload run on the RTL."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_phases import clock_energies  # noqa: E402

COUNT = re.compile(r"^forward reads (\S+) (\d+) (\d+) ([0-9.]+)\s*$", re.M)
MACROS = {"dcal_lane": ("RM_IHPSG13_2P_256x32_c2_bm_bist", 2), "dcal_hits": ("RM_IHPSG13_2P_256x16_c2_bm_bist", 1)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--log", required=True, help="the bench's log with the forward read counts")
parser.add_argument("--liberty", action="append", default=[], help="the typical Liberty of each macro")
args = parser.parse_args()

energies = dict(clock_energies(path) for path in args.liberty)
found = COUNT.findall(open(args.log).read())
if not found:
    sys.exit(f"FAIL {args.log}: no forward read counts")
seconds = max(float(end) for _, _, _, end in found) * 1e-9

# a read that is not made leaves an edge with the port off: enable, write and read low
print(f"run {seconds * 1e6:.3f} us")
print(f"{'unit':12} {'macro':34} {'pair reads':>10} {'replaced':>9} {'share':>6} {'pJ':>6} {'mW':>7}")
total = 0.0
for path, reads, replaced, _ in sorted(found):
    unit = path.split(".")[-2]
    kind = "dcal_hits" if unit == "u_hits" else "dcal_lane"
    master, macros = MACROS[kind]
    if master not in energies:
        sys.exit(f"FAIL no Liberty for {master}")
    saving = energies[master]["A"][0b101] - energies[master]["A"][0b000]
    power = int(replaced) * macros * saving / seconds
    total += power
    print(f"{unit:12} {master:34} {int(reads):10d} {int(replaced):9d} {100 * int(replaced) / max(int(reads), 1):5.1f}% "
          f"{saving * 1e12:6.2f} {power * 1e3:7.3f}")
print(f"reads that forwarding replaces: {total * 1e3:.3f} mW")
