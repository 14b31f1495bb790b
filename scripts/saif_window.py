#!/usr/bin/env python3
"""Make a SAIF file of a window of a run self-contained.

Verilator starts the dump at the window's start but counts the time before it as T0 of every
net and gives the run's end as DURATION. The window's own length is set as DURATION and the
time before the window is taken off each T0; a T0 shorter than that time fails.
"""
import re
import sys


def main():
    source, start_ns, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    text = open(source).read()
    scale = re.search(r"\(TIMESCALE\s*1\s*ps\s*\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"{source}: no TIMESCALE of 1 ps or no DURATION")
    before = round(start_ns * 1000)
    length = int(duration.group(1)) - before
    if length <= 0:
        sys.exit(f"{source}: the window starts after the dump ends")

    def shift(match):
        low = int(match.group(1)) - before
        if low < 0:
            sys.exit(f"{source}: a net has less T0 than the time before the window")
        return f"(T0 {low})"

    text = text.replace(duration.group(0), f"(DURATION {length})", 1)
    text, count = re.subn(r"\(T0 (\d+)\)", shift, text)
    if count == 0:
        sys.exit(f"{source}: no net")
    open(target, "w").write(text)
    print(f"{target}: {count} nets, {length / 1e6:.3f} us from {start_ns:.1f} ns")


if __name__ == "__main__":
    main()
