#!/usr/bin/env python3
"""Hold the low-power revision's workload power to a share of metal revision 1's, both on the counted basis."""
import argparse
import re
import sys

FIGURE = re.compile(r"^whole run with the macro clock pins counted: ([0-9.]+) mW", re.M)
BASIS = re.compile(r"^basis: (.+)$", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--reference", required=True, help="counted.txt of metal revision 1's power split")
parser.add_argument("--revision", required=True, help="counted.txt of the low-power revision's power split")
parser.add_argument("--ratio", type=float, required=True, help="the revision's power as a share of the reference's")
parser.add_argument("--reference-name", default="metal revision 1", help="the reference build, as the verdict names it")
args = parser.parse_args()


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    figures = FIGURE.findall(text)
    bases = BASIS.findall(text)
    if len(figures) != 1 or len(bases) != 1:
        sys.exit(f"FAIL {path}: {len(figures)} counted whole-run figures and {len(bases)} basis lines, one of each expected")
    return float(figures[0]), bases[0].strip()


reference, reference_basis = read(args.reference)
revision, revision_basis = read(args.revision)
if reference_basis != revision_basis:
    sys.exit(f"FAIL the two figures stand on different bases: '{reference_basis}' and '{revision_basis}'")

limit = args.ratio * reference
verdict = "pass" if revision <= limit else "FAIL"
print(f"basis: {revision_basis}")
print(f"{verdict} the revision draws {revision:.3f} mW against {args.ratio:.2f} x {reference:.3f} = {limit:.3f} mW "
      f"({revision - limit:+.3f} mW, {100 * revision / reference:.1f}% of {args.reference_name})")
sys.exit(0 if verdict == "pass" else 1)
