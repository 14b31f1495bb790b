#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in a scratch session, into the patched DEF."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    found = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def routing(entry):
    start = entry.find("+ ROUTED")
    if start < 0:
        return None
    return entry[start:].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    whole = []
    kept = []
    for line in open(args.changed):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2 or fields[1] not in ("whole", "branch"):
            fail(f"unreadable line in {args.changed}: {line.rstrip()}")
        (whole if fields[1] == "whole" else kept).append(fields[0])
    branch_of = {}
    for line in open(args.branches):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"unreadable line in {args.branches}: {line.rstrip()}")
        branch_of.setdefault(fields[1], []).append(fields[0])
    if sorted(branch_of) != sorted(kept):
        fail("the branches differ from the changed nets that keep their wiring")

    nets_match = sections(patched, "NETS")
    patched_nets, order = entries(nets_match.group(1))
    scratch_nets, _ = entries(sections(scratch, "NETS").group(1))

    # wires of the scratch session by net
    for name in whole:
        if name not in patched_nets:
            fail(f"changed net {name} is not in the patched DEF")
        if name not in scratch_nets:
            fail(f"changed net {name} is not in the scratch DEF")
        if routing(patched_nets[name]) is not None:
            fail(f"changed net {name} still has wiring in the patched DEF")
        wires = routing(scratch_nets[name])
        if wires is None and patched_nets[name].count("(") > 2:
            fail(f"changed net {name} was not routed")
        if wires is not None:
            entry = patched_nets[name].rstrip().rstrip(";").rstrip()
            patched_nets[name] = f"{entry}\n      {wires} ;\n"
    for name, branches in branch_of.items():
        entry = patched_nets[name].rstrip().rstrip(";").rstrip()
        if routing(entry) is None:
            fail(f"net {name} keeps no wiring for its branch")
        for branch in branches:
            if branch not in scratch_nets:
                fail(f"branch {branch} is not in the scratch DEF")
            wires = routing(scratch_nets[branch])
            if wires is None:
                fail(f"branch {branch} was not routed")
            wires = "NEW " + wires[len("+ ROUTED "):]
            # a net under a non-default rule takes the branch at the default width
            if "+ NONDEFAULTRULE" in entry:
                wires = re.sub(r"^(\s*NEW) (\w+) (?!TAPER)", r"\1 \2 TAPER ", wires, flags=re.M)
            entry += "\n      " + wires
        patched_nets[name] = entry + " ;\n"

    # vias that the router made in the scratch session
    vias_match = sections(patched, "VIAS")
    patched_vias, via_order = entries(vias_match.group(1))
    scratch_vias, scratch_via_order = entries(sections(scratch, "VIAS").group(1))
    added = []
    for name in scratch_via_order:
        if name in patched_vias:
            if patched_vias[name] != scratch_vias[name]:
                fail(f"via {name} differs between the two DEFs")
        else:
            added.append(scratch_vias[name])

    body = "".join(patched_nets[name] for name in order)
    text = patched[: nets_match.start(1)] + body + patched[nets_match.end(1):]
    if added:
        vias_match = sections(text, "VIAS")
        count = len(via_order) + len(added)
        head = re.sub(r"^VIAS \d+ ;", f"VIAS {count} ;", text[vias_match.start(): vias_match.start(1)], flags=re.M)
        text = text[: vias_match.start()] + head + vias_match.group(1) + "".join(added) + text[vias_match.end(1):]
    open(args.out, "w").write(text)
    print(f"spliced {len(whole)} nets routed whole and {sum(len(b) for b in branch_of.values())} branches of "
          f"{len(branch_of)} kept nets, {len(added)} new vias")


if __name__ == "__main__":
    main()
