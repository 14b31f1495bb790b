#!/usr/bin/env python3
"""Copy a flat netlist, turning the named output ports into plain wires.

Usage: drop_ports.py NETLIST COPY [PORT ...]. The equivalence check compares the
functional ports alone, so the scan outputs that the layout adds are taken off.
"""
import re
import sys


def drop(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is not a port of the netlist")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"no output declaration of {port}")
    return declaration.sub(rf"\1wire\2{port};", text, count=1)


def main():
    source, copy, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = drop(text, port)
    with open(copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
