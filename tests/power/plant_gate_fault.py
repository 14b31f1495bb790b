#!/usr/bin/env python3
"""Copy a netlist with one clock gate's enable taken from another gate, or tied to a constant.

The copy is a planted enable fault that the proof of the revision's gates must not pass.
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
    wrong = f"1'b{donor}" if donor in ("0", "1") else gate_net(text, donor).group(1)
    match = gate_net(text, victim)
    if match.group(1).strip() == wrong.strip():
        sys.exit(f"{victim} already takes {wrong.strip()}")
    text = text[:match.start(1)] + wrong + text[match.end(1):]
    open(target, "w").write(text)
    print(f"{victim} now takes {wrong.strip()} in place of {match.group(1).strip()}")


if __name__ == "__main__":
    main()
