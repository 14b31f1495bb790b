#!/usr/bin/env python3
"""Sign-off's worst endpoints and the cells of their paths.

ends:    the N worst setup or hold slacks of a sign-off timing folder's sta.tsv, one "slack start end" a line
table:   each path of a timing report of those ends, with sign-off's slack, as start, end and data path cells
"""
import re
import sys


def ends(tsv, kind, count):
    rows = []
    with open(tsv) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"{tsv}: unparsed slack row: {line.strip()}")
            rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        sys.exit(f"{tsv}: no {kind} slack rows")
    rows.sort()
    for slack, start, end in rows[:count]:
        print(f"{slack:.6f}\t{start}\t{end}")


def table(report):
    text = open(report).read()
    blocks = re.split(r"\nsign-off slack ", text)[1:]
    if not blocks:
        sys.exit(f"{report}: no path")
    for block in blocks:
        signoff = float(block.split()[0])
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and slack):
            sys.exit(f"{report}: a path without start, end or slack after sign-off slack {signoff}")
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"[\^v] (\S+)/\S+ \((\S+)\)", arrival)
        names = [name for name, _ in cells]
        first = max((i for i, name in enumerate(names) if name == start.group(1)), default=-1)
        data = [f"{name} ({master})" for name, master in cells[first + 1:] if name != end.group(1)]
        between = ", ".join(data) if data else "no cell"
        print(f"{signoff:+.3f} ({float(slack.group(1)):+.3f} here)  {start.group(1)} -> {end.group(1)}\n"
              f"        through {between}")


if __name__ == "__main__":
    if sys.argv[1] == "ends":
        ends(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        table(sys.argv[2])
