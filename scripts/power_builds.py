#!/usr/bin/env python3
"""Workload power of each build from its power split, as one table.

The counted figure is the layout tool's whole-run power with the macro clock pins taken from
the edges counted in the bench, and the energy is that figure over the run. Sign-off's own
figure stands beside it.
"""
import argparse
import os
import re
import sys

PERIOD = re.compile(r"^run workload, seed \d+, clk period ([\d.]+) ns$", re.M)
RUN = re.compile(r"^run: ([\d.]+) us,", re.M)
SIGNOFF = re.compile(r"^sign-off, whole run: ([\d.]+) mW,", re.M)
ENERGY = re.compile(r"^all, macro clocks counted\s.*?\s([\d.]+)\s+[-+]?[\d.]+%$", re.M)
POWER = re.compile(r"^macro clocks counted\s.*?\s([\d.]+)$", re.M)


def figure(pattern, text, path, what):
    match = pattern.search(text)
    if not match:
        sys.exit(f"{path}: no {what}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="a power split's folder, named after its build")
    args = parser.parse_args()

    rows = []
    for folder in args.folders:
        phases = os.path.join(folder, "phases.txt")
        whole = os.path.join(folder, "whole.log")
        text = open(phases).read()
        period = figure(PERIOD, open(whole).read(), whole, "clock period")
        run = figure(RUN, text, phases, "run length")
        signoff = figure(SIGNOFF, text, phases, "sign-off figure")
        energy = figure(ENERGY, text, phases, "whole-run energy with the macro clocks counted")
        power = figure(POWER, text, phases, "mean power with the macro clocks counted")
        if abs(power * run * 1e-3 - energy) > 1e-3 * energy:
            sys.exit(f"{phases}: {power:.3f} mW over {run:.3f} us is not {energy:.4f} uJ")
        rows.append((os.path.basename(os.path.normpath(folder)), period, run, signoff, power, energy))

    header = ("build", "clk ns", "run us", "sign-off mW", "counted mW", "energy uJ")
    widths = (8, 7, 9, 12, 11, 10)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(f"{name:{width}}" if not index else f"{name:>{width}}"
                   for index, (name, width) in enumerate(zip(header, widths))))
    print(rule)
    for build, period, run, signoff, power, energy in rows:
        print(f"{build:8} {period:7.2f} {run:9.3f} {signoff:12.3f} {power:11.3f} {energy:10.3f}")
    print(rule)


if __name__ == "__main__":
    main()
