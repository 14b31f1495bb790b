#!/usr/bin/env python3
"""List the first differences between two VCD dumps of one design, signal by signal, in time order."""

import argparse
import sys


def read_header(stream):
    names = {}
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append((".".join(scope + [words[4]]), int(words[2])))
        elif words[0] == "$enddefinitions":
            return names
    sys.exit("FAIL: no $enddefinitions in the dump")


def time_steps(stream):
    time = None
    changes = []
    for line in stream:
        if not line.strip():
            continue
        first = line[0]
        if first == "#":
            if time is not None:
                yield time, changes
            time = int(line[1:])
            changes = []
        elif first in "bBrR":
            value, code = line[1:].split()
            changes.append((code, value))
        elif first in "01xXzZ":
            changes.append((line[1:].strip(), first))
    if time is not None:
        yield time, changes


def widen(value, width):
    value = value.lower()
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[-width:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--from-ps", type=int, default=0, help="differences before this time are not listed")
    parser.add_argument("--limit", type=int, default=50)
    parser.add_argument("--known", action="store_true", help="list only differences where both values are known")
    args = parser.parse_args()

    streams = [open(args.first), open(args.second)]
    headers = [read_header(stream) for stream in streams]
    widths = [{name: width for entries in header.values() for name, width in entries} for header in headers]
    common = set(widths[0]) & set(widths[1])
    owners = [{code: [name for name, _ in entries if name in common] for code, entries in header.items()}
              for header in headers]
    print(f"{len(common)} signals in both dumps, {len(widths[0])} and {len(widths[1])} in all")

    values = [{}, {}]
    steps = [time_steps(stream) for stream in streams]
    pending = [next(step, None) for step in steps]
    differing = set()
    listed = 0
    while any(pending):
        time = min(step[0] for step in pending if step)
        touched = set()
        for side in (0, 1):
            if pending[side] and pending[side][0] == time:
                for code, value in pending[side][1]:
                    for name in owners[side].get(code, ()):
                        values[side][name] = widen(value, widths[side][name])
                        touched.add(name)
                pending[side] = next(steps[side], None)
        if time < args.from_ps:
            continue
        for name in sorted(touched):
            first = values[0].get(name)
            second = values[1].get(name)
            if first is None or second is None:
                continue
            if first == second:
                differing.discard(name)
                continue
            if name in differing:
                continue
            differing.add(name)
            unknown = any(c in "xz" for c in first + second)
            if unknown and args.known:
                continue
            print(f"{time} {'unknown' if unknown else 'differs'} {name} {first} {second}")
            listed += 1
            if listed >= args.limit:
                return
    print(f"{listed} differences listed")


if __name__ == "__main__":
    main()
