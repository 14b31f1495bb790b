#!/usr/bin/env python3
"""Summarize timing reports as a table: slack, start, end and the cells of the data path, worst first."""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"[\^v] (\S+)/\S+ \((\S+)\)", arrival)
        # the clock tree's buffers come first; the data path begins after the startpoint's own pins
        names = [name for name, _ in cells]
        first = max((i for i, name in enumerate(names) if name == start.group(1)), default=-1)
        data = [f"{name} ({master})" for name, master in cells[first + 1:] if name != end.group(1)]
        yield float(slack.group(1)), start.group(1), end.group(1), data


def main():
    count = int(sys.argv[1])
    found = []
    for path in sys.argv[2:]:
        with open(path) as file:
            found += [(slack, start, end, cells, path) for slack, start, end, cells in paths(file.read())]
    if not found:
        sys.exit("no path in " + " ".join(sys.argv[2:]))
    found.sort(key=lambda row: row[0])
    for slack, start, end, cells, path in found[:count]:
        between = ", ".join(cells) if cells else "no cell"
        print(f"{slack:+.3f}  {start} -> {end}\n        through {between}")


if __name__ == "__main__":
    main()
