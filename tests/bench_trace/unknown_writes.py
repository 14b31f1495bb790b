#!/usr/bin/env python3
"""List the memory writes of a VCD dump with an unknown enable, address or data bit, and unknown values on given pins."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from vcd_compare import read_header, time_steps  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--from-ps", type=int, default=0)
    parser.add_argument("--pins", default="", help="comma-separated signal names checked at every change")
    args = parser.parse_args()

    stream = open(args.dump)
    header = read_header(stream)
    macros = {}
    for code, entries in header.items():
        for name, _ in entries:
            path, pin = name.rsplit(".", 1)
            if path.endswith(".u_macro"):
                macros.setdefault(path, {})[pin] = code
    ports = [(path, port, pins) for path, pins in sorted(macros.items()) for port in "AB" if f"{port}_CLK" in pins]
    if not ports:
        sys.exit(f"FAIL {args.dump}: no macro ports")
    wanted = [name for name in args.pins.split(",") if name]
    pin_codes = {code: name for code, entries in header.items() for name, _ in entries if name in wanted}
    missing = set(wanted) - set(pin_codes.values())
    if missing:
        sys.exit(f"FAIL {args.dump}: no signal {', '.join(sorted(missing))}")
    unknown_pins = {}

    values = {}
    clocks = {}
    count = 0
    for time, changes in time_steps(stream):
        for code, value in changes:
            values[code] = value.lower()
            if code in pin_codes and time >= args.from_ps and any(c in "xz" for c in values[code]):
                unknown_pins.setdefault(pin_codes[code], time)
        for path, port, pins in ports:
            clock = values.get(pins[f"{port}_CLK"], "x")
            rising = clocks.get((path, port)) == "0" and clock == "1"
            clocks[(path, port)] = clock
            if not rising or time < args.from_ps:
                continue
            enable = values.get(pins.get(f"{port}_MEN"), "x")
            write = values.get(pins.get(f"{port}_WEN"), "x")
            if enable == "0" or write == "0":
                continue
            word = values.get(pins.get(f"{port}_ADDR"), "x")
            data = values.get(pins.get(f"{port}_DIN"), "x")
            if any(c in "xz" for c in enable + write + word + data):
                count += 1
                print(f"{time} {path} port {port}: enable {enable}, write {write}, address {word}, data {data}")
    for name, time in sorted(unknown_pins.items(), key=lambda item: item[1]):
        print(f"{time} {name} first unknown")
    print(f"{count} writes with an unknown bit on {len(ports)} macro ports")
    if wanted:
        print(f"{len(unknown_pins)} of {len(wanted)} pins unknown at some time")


if __name__ == "__main__":
    main()
