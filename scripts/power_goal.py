#!/usr/bin/env python3
"""Hold a build's workload power with the macro clock pins counted to the power goal of its limits."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--phases", required=True, help="phases.txt of the power split")
parser.add_argument("--limits", required=True, help="the build's limits file, with a goal on power_mw")
args = parser.parse_args()

with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)
goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
if len(goals) != 1:
    sys.exit(f"FAIL {args.limits}: {len(goals)} goals with a max on power_mw, one expected")
limit = float(goals[0]["max"])

text = open(args.phases).read()
found = re.findall(r"^sign-off, whole run: ([0-9.]+) mW.*; with the macro clock pins counted ([0-9.]+) mW", text, re.M)
if len(found) != 1:
    sys.exit(f"FAIL {args.phases}: no single line with sign-off's and the counted whole-run power")
signoff_mw, counted_mw = (float(value) for value in found[0])

verdict = "pass" if counted_mw <= limit else "FAIL"
print(f"{verdict} power_mw with the macro clock pins counted: {counted_mw:.3f} mW against a max of {limit:.1f} "
      f"(sign-off's figure {signoff_mw:.3f} mW)")
sys.exit(0 if verdict == "pass" else 1)
