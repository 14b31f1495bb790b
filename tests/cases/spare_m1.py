#!/usr/bin/env python3
"""Make a metal-only change by hand for the spare map: three spares of a final DEF joined to the design and each other by wires alone, with the list of used spares that describes them."""
import argparse
import re
import sys

ROWS = [
    ("spare_g44_nand2_0", "sg13g2_nand2_1", "A", "u_regs.reg_status[1]", "ERROR_SEEN set"),
    ("spare_g44_nand2_0", "sg13g2_nand2_1", "B", "spare_g44_low_0", "ERROR_SEEN set"),
    ("spare_g44_nand2_0", "sg13g2_nand2_1", "Y", "m1_error_n", "ERROR_SEEN set"),
    ("spare_g44_dfrbp_0", "sg13g2_dfrbp_1", "CLK", "clknet_leaf_25_ring_clk", "ERROR_SEEN"),
    ("spare_g44_dfrbp_0", "sg13g2_dfrbp_1", "RESET_B", "net9989", "ERROR_SEEN"),
    ("spare_g44_dfrbp_0", "sg13g2_dfrbp_1", "D", "m1_error_n", "ERROR_SEEN"),
    ("spare_g44_dfrbp_0", "sg13g2_dfrbp_1", "Q", "m1_error_seen", "ERROR_SEEN"),
    ("spare_g44_dfrbp_0", "sg13g2_dfrbp_1", "Q_N", "-", "ERROR_SEEN"),
    ("spare_g45_xor2_0", "sg13g2_xor2_1", "A", "m1_error_seen", "scrambler seed bit 0"),
    ("spare_g45_xor2_0", "sg13g2_xor2_1", "B", "u_regs.reg_status[0]", "scrambler seed bit 0"),
    ("spare_g45_xor2_0", "sg13g2_xor2_1", "X", "m1_seed_0", "scrambler seed bit 0"),
]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-list", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    head, nets, tail = text[:start], text[start:end], text[end:]

    # take every listed pin off its net, then join it to the listed one
    added = {}
    for cell, _, pin, net, _ in ROWS:
        pin_token = f" ( {cell} {pin} )"
        if nets.count(pin_token) > 1:
            sys.exit(f"{cell} {pin} is on more than one net")
        nets = nets.replace(pin_token, "")
        if net == "-":
            continue
        statement = re.compile(rf"^    - {re.escape(escaped(net))} ", re.M)
        if statement.search(nets):
            nets = statement.sub(lambda match: match[0] + pin_token[1:] + " ", nets, count=1)
        else:
            added.setdefault(net, []).append(pin_token)

    count = int(re.match(r"\nNETS (\d+) ;", nets)[1])
    nets = re.sub(r"^\nNETS \d+ ;", f"\nNETS {count + len(added)} ;", nets)
    nets += "".join(f"\n    - {escaped(net)}{''.join(pins)} + USE SIGNAL ;" for net, pins in added.items())
    open(args.out_def, "w").write(head + nets + tail)

    with open(args.out_list, "w") as out:
        out.write("# cell\tmaster\tpin\tnet\tserves\n")
        out.writelines("\t".join(row) + "\n" for row in ROWS)


if __name__ == "__main__":
    main()
