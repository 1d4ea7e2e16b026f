#!/usr/bin/env python3
import re
import sys
from collections import Counter

CHAINS = 16


def plain(name):
    # The stitcher writes database names, whose brackets carry backslashes.
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)\s*", line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise ValueError(f"line {number}: chain {index} listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None:
                current["flops"].append(plain(line.strip()))
            else:
                raise ValueError(f"line {number}: cannot read {line.rstrip()!r}")
    return chains


def read_scan_flops(path):
    with open(path) as netlist:
        text = netlist.read()
    pattern = re.compile(r"^\s*SDFH\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
    return [plain(name) for name in pattern.findall(text)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_list.py NETLIST CHAINS LENGTHS")
    netlist, chain_path, length_path = sys.argv[1:]

    try:
        chains = read_chains(chain_path)
    except (OSError, ValueError) as error:
        print(f"FAIL chain list {chain_path}: {error}")
        return 1
    flops = read_scan_flops(netlist)
    problems = []

    # CHAINS AND LENGTHS
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} gives length {chain['length']} "
                            f"but names {len(chain['flops'])} flops")

    # EVERY SCAN FLOP EXACTLY ONCE
    if not flops:
        problems.append(f"no SDFH instance found in {netlist}")
    in_netlist = Counter(flops)
    in_chains = Counter(name for chain in chains.values() for name in chain["flops"])
    checks = [
        ("named twice in the chain list", [n for n, c in in_chains.items() if c > 1]),
        ("not in any chain", [n for n in in_netlist if n not in in_chains]),
        ("listed but no SDFH in the netlist", [n for n in in_chains if n not in in_netlist]),
        ("instance name repeated in the netlist", [n for n, c in in_netlist.items() if c > 1]),
    ]
    for label, names in checks:
        if names:
            problems.append(f"{len(names)} {label}, first {names[:3]}")

    with open(length_path, "w") as lengths:
        for index in range(CHAINS):
            lengths.write(f"{chains[index]['length']:x}\n" if index in chains else "0\n")

    if problems:
        for problem in problems:
            print(f"FAIL chain list: {problem}")
        return 1
    print(f"PASS chain list: {len(flops)} scan flops in {CHAINS} chains, each named once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
