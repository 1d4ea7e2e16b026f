#!/usr/bin/env python3
# Usage: scan_broken_link.py NETLIST CHAINS OUT
#        scan_broken_link.py --list CHAINS OUT
import re
import sys


def chain_flops(path, wanted):
    flops = None
    with open(path) as chain_file:
        for line in chain_file:
            header = re.match(r"chain (\d+) ", line)
            if header:
                if flops is not None:
                    break
                if int(header.group(1)) == wanted:
                    flops = []
            elif flops is not None and line.strip():
                flops.append(line.strip())
    return flops or []


def si_pin(text, name):
    # The chain list has database names with escaped brackets, the netlist plain escaped identifiers.
    plain = name.replace("\\", "")
    spelled = plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "
    start = re.search(r"\bSDFH\w*\s+" + re.escape(spelled) + r"\s*\(", text)
    if not start:
        sys.exit(f"scan_broken_link: no SDFH {plain} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"scan_broken_link: no SI pin on {plain}")
    return pin


def break_netlist(netlist, chains, out):
    # The middle flop of chain 0 takes SI from its predecessor's SI net, so the chain skips a stage.
    flops = chain_flops(chains, 0)
    if len(flops) < 3:
        sys.exit("scan_broken_link: chain 0 too short")
    middle = len(flops) // 2
    with open(netlist) as source:
        text = source.read()

    target = si_pin(text, flops[middle])
    wrong_net = si_pin(text, flops[middle - 1]).group(1)
    if wrong_net == target.group(1):
        sys.exit("scan_broken_link: both flops already share an SI net")
    text = text[:target.start(1)] + wrong_net + text[target.end(1):]

    with open(out, "w") as result:
        result.write(text)
    print(f"scan_broken_link: chain 0 flop {middle} SI moved from "
          f"{target.group(1).strip()} to {wrong_net.strip()}")


def break_list(chains, out):
    # The last flop of chain 15 is listed as its first again, so one flop is named twice and one
    # not at all while every length stays the same.
    with open(chains) as source:
        lines = source.read().splitlines()
    header = next((i for i, line in enumerate(lines) if line.startswith("chain 15 ")), None)
    if header is None:
        sys.exit("scan_broken_link: no chain 15 in the chain list")
    last = header + 1
    while last + 1 < len(lines) and lines[last + 1].startswith(" "):
        last += 1
    if last <= header + 1:
        sys.exit("scan_broken_link: chain 15 has fewer than two flops")
    lines[last] = lines[header + 1]

    with open(out, "w") as result:
        result.write("\n".join(lines) + "\n")
    print(f"scan_broken_link: chain 15 lists {lines[last].strip()} twice")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--list":
        break_list(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4:
        break_netlist(*sys.argv[1:])
    else:
        sys.exit("usage: scan_broken_link.py NETLIST CHAINS OUT | --list CHAINS OUT")
