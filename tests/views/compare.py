#!/usr/bin/env python3
"""Compare each interface's worst slack through the Liberty model with the block's own.

Arguments come in threes: corner, the block's figures and the model's figures,
as tests/views/interfaces.tcl writes them.  Every interface must have a figure on
both sides or on neither, within the tolerance.  Paths under a maximum delay
are left out on both sides, since a model holds no exception.  In func every
reset path of the block is under one, so there the resets are listed but not
judged.  Exits 1 on any failure.
"""
import argparse
import sys

UNJUDGED = {"func": {"resets"}}


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in ("setup", "hold"):
            if len(words) != 3:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            figures[words[1], words[0]] = None if words[2] == "none" else float(words[2])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def show(value):
    return value if isinstance(value, str) else "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--mode", required=True, help="constraint mode that both sides were timed in")
    parser.add_argument("runs", nargs="+", help="corner block.txt model.txt, repeated")
    args = parser.parse_args()
    if len(args.runs) % 3:
        sys.exit("FAIL give corner, block figures and model figures in threes")

    unjudged = UNJUDGED.get(args.mode, set())
    failures = []
    print(f"{'interface':<16} {'check':<6} {'mode':<6} {'corner':<16} {'block':>8} {'model':>8} {'model - block':>14}")
    for at in range(0, len(args.runs), 3):
        corner, block_file, model_file = args.runs[at:at + 3]
        try:
            block, model = read_figures(block_file), read_figures(model_file)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for key in sorted(set(block) | set(model)):
            interface, check = key
            ours, theirs = block.get(key, "missing"), model.get(key, "missing")
            both = isinstance(ours, float) and isinstance(theirs, float)
            difference = f"{theirs - ours:+.3f}" if both else "-"
            print(f"{interface:<16} {check:<6} {args.mode:<6} {corner:<16} {show(ours):>8} {show(theirs):>8} {difference:>14}")
            if interface in unjudged:
                continue
            if not both and ours != theirs:
                failures.append(f"{interface} {check} at {corner} in {args.mode}: block {show(ours)}, model {show(theirs)}")
            elif both and abs(theirs - ours) > args.tolerance:
                failures.append(f"{interface} {check} at {corner} in {args.mode}: model differs from block by {theirs - ours:+.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    but = f" but {', '.join(sorted(unjudged))}" if unjudged else ""
    print(f"every interface{but} within {args.tolerance} ns of the block in {args.mode}")


if __name__ == "__main__":
    main()
