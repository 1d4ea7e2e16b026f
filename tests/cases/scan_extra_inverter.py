#!/usr/bin/env python3
# Usage: scan_extra_inverter.py NETLIST CHAINS OUT
import re
import sys

from scan_broken_link import chain_flops, si_pin

CHAIN = 10


def add_inverter(netlist, chains, out):
    # One inverter goes in front of the SI of the middle flop, so every bit that passes it
    # comes out inverted while the order stays as listed.
    flops = chain_flops(chains, CHAIN)
    if len(flops) < 3:
        sys.exit(f"scan_extra_inverter: chain {CHAIN} too short")
    middle = len(flops) // 2
    with open(netlist) as source:
        text = source.read()
    if re.search(r"\bscan_case_inverte[dr]\b", text):
        sys.exit("scan_extra_inverter: the netlist already has the added inverter")

    pin = si_pin(text, flops[middle])
    net = pin.group(1)
    text = text[:pin.start(1)] + "scan_case_inverted" + text[pin.end(1):]
    end = text.rindex("endmodule")
    text = (text[:end] + f" INVx1_ASAP7_75t_R scan_case_inverter (.A({net}),\n"
            "    .Y(scan_case_inverted));\n" + text[end:])
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if not declaration:
        sys.exit("scan_extra_inverter: no wire declaration in the netlist")
    text = text[:declaration.start()] + "\n wire scan_case_inverted;" + text[declaration.start():]

    with open(out, "w") as result:
        result.write(text)
    print(f"scan_extra_inverter: chain {CHAIN} flop {middle} ({flops[middle].strip()}) "
          f"takes SI through an inverter from {net.strip()}")


if len(sys.argv) == 4:
    add_inverter(*sys.argv[1:])
else:
    sys.exit("usage: scan_extra_inverter.py NETLIST CHAINS OUT")
