#!/usr/bin/env python3
"""Copy a netlist with one clock gate's enable taken from another gate.

The copy is the planted enable fault that the proof of the revision's gates must find.
"""
import re
import sys


def gate_net(text, instance):
    match = re.search(r"\\" + re.escape(instance) + r"\s+\(\.GATE\(([^)]*)\)", text)
    if not match:
        sys.exit(f"no clock gate {instance} with its enable first")
    return match


def main():
    source, victim, donor, target = sys.argv[1:5]
    text = open(source).read()
    wrong = gate_net(text, donor).group(1)
    match = gate_net(text, victim)
    if match.group(1).strip() == wrong.strip():
        sys.exit(f"{victim} and {donor} share their enable")
    text = text[:match.start(1)] + wrong + text[match.end(1):]
    open(target, "w").write(text)
    print(f"{victim} now takes {wrong.strip()} in place of {match.group(1).strip()}")


if __name__ == "__main__":
    main()
