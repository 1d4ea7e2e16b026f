#!/usr/bin/env python3
# Usage: scan_swapped_flops.py NETLIST CHAINS OUT
#        scan_swapped_flops.py --list CHAINS OUT
import sys

from scan_broken_link import chain_flops, si_pin

CHAIN = 5


def swap_netlist(netlist, chains, out):
    # Two neighbours in the middle of the chain trade places by moving three SI pins. The chain
    # keeps its length and polarity, so only the order gives it away.
    flops = chain_flops(chains, CHAIN)
    if len(flops) < 4:
        sys.exit(f"scan_swapped_flops: chain {CHAIN} too short")
    middle = len(flops) // 2
    first, second, after = flops[middle:middle + 3]
    with open(netlist) as source:
        text = source.read()

    pins = {name: si_pin(text, name) for name in (first, second, after)}
    nets = {name: pin.group(1) for name, pin in pins.items()}
    if len(set(nets.values())) != 3:
        sys.exit("scan_swapped_flops: the three flops do not have three SI nets")
    moves = {second: nets[first], first: nets[after], after: nets[second]}
    for name in sorted(moves, key=lambda name: pins[name].start(1), reverse=True):
        pin = pins[name]
        text = text[:pin.start(1)] + moves[name] + text[pin.end(1):]

    with open(out, "w") as result:
        result.write(text)
    print(f"scan_swapped_flops: chain {CHAIN} flops {middle} and {middle + 1} "
          f"({first.strip()} and {second.strip()}) trade places in the netlist")


def swap_list(chains, out):
    with open(chains) as source:
        lines = source.read().splitlines()
    header = next((i for i, line in enumerate(lines) if line.startswith(f"chain {CHAIN} ")), None)
    if header is None:
        sys.exit(f"scan_swapped_flops: no chain {CHAIN} in the chain list")
    length = 0
    while header + length + 1 < len(lines) and lines[header + length + 1].startswith(" "):
        length += 1
    if length < 2:
        sys.exit(f"scan_swapped_flops: chain {CHAIN} has fewer than two flops")
    line = header + 1 + length // 2
    lines[line - 1], lines[line] = lines[line], lines[line - 1]

    with open(out, "w") as result:
        result.write("\n".join(lines) + "\n")
    print(f"scan_swapped_flops: chain {CHAIN} flops {length // 2 - 1} and {length // 2} "
          f"trade places in the chain list")


if len(sys.argv) == 4 and sys.argv[1] == "--list":
    swap_list(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4:
    swap_netlist(*sys.argv[1:])
else:
    sys.exit("usage: scan_swapped_flops.py NETLIST CHAINS OUT | --list CHAINS OUT")
