#!/usr/bin/env python3
# Usage: scan_wrong_clock.py --list CHAINS OUT
import re
import sys

CHAIN = 15


def move_clock(chains, out):
    # The chain keeps its flops but is listed on the clock of chain 14.
    with open(chains) as source:
        text = source.read()
    clock = re.search(r"^chain 14 clock (\S+) ", text, re.M)
    header = re.search(rf"^chain {CHAIN} clock (\S+) ", text, re.M)
    if not clock or not header or clock.group(1) == header.group(1):
        sys.exit(f"scan_wrong_clock: chains 14 and {CHAIN} are not on two listed clocks")
    text = text[:header.start(1)] + clock.group(1) + text[header.end(1):]

    with open(out, "w") as result:
        result.write(text)
    print(f"scan_wrong_clock: chain {CHAIN} listed on {clock.group(1)} instead of {header.group(1)}")


if len(sys.argv) == 4 and sys.argv[1] == "--list":
    move_clock(sys.argv[2], sys.argv[3])
else:
    sys.exit("usage: scan_wrong_clock.py --list CHAINS OUT")
