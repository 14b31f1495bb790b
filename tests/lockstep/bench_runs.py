#!/usr/bin/env python3
"""Write the runs of the locked testbench, one a line: the run's name, then its plusargs.

A run of several parts (+test=resets,ring_reset_write) is named after its first part."""

import argparse
import json
import re
import sys
from pathlib import Path

TEST = re.compile(r"^\+test=([a-z_]+)(,[a-z_]+)*(\s+\+[A-Za-z_]+=\S+)*$")


def plusargs(path):
    try:
        runs = json.loads(Path(path).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL {path}: no bench plusargs ({error})")
    if not runs:
        sys.exit(f"FAIL {path}: the bench lists no run")
    return runs


def name(entry, path):
    match = TEST.match(entry.strip())
    if not match:
        sys.exit(f"FAIL {path}: run '{entry}' not understood")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description whose bench runs are all taken")
    parser.add_argument("--revision", required=True, help="description that gives the seeds of the added runs")
    parser.add_argument("--bench", required=True, type=Path, help="testbench that may have the added runs")
    parser.add_argument("--added", nargs="*", default=[], help="runs taken when the bench has them")
    args = parser.parse_args()

    try:
        bench = args.bench.read_text()
    except OSError as error:
        sys.exit(f"FAIL cannot read {args.bench}: {error.strerror}")

    lines = {}
    for entry in plusargs(args.design):
        run = name(entry, args.design)
        if run in lines:
            sys.exit(f"FAIL {args.design}: the run {run} is listed twice, and its logs would meet")
        lines[run] = entry.strip()
    revision = {name(entry, args.revision): entry.strip() for entry in plusargs(args.revision)}
    for added in args.added:
        if f'"{added}":' not in bench:
            continue
        if added not in revision:
            sys.exit(f"FAIL the bench has the run {added}, which {args.revision} does not list")
        lines.setdefault(added, revision[added])

    for run, entry in lines.items():
        print(run, entry)


if __name__ == "__main__":
    main()
