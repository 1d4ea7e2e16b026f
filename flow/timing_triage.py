#!/usr/bin/env python3
import argparse
import re

STAGE = re.compile(r"(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)")


def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "group": "", "end": ""}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        elif STAGE.search(line) and "clock" not in line:
            delay, _, _, pin, cell = STAGE.search(line).groups()
            current["stages"].append((float(delay), pin, cell))
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
            paths.append(current)
            current = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="Start, end and dominant stages of the worst paths")
    parser.add_argument("report", help="report_checks output with full paths")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        raise SystemExit(f"timing_triage.py: no paths in {args.report}")
    for group in dict.fromkeys(p["group"] for p in paths):
        members = [p for p in paths if p["group"] == group]
        print(f"{group}: worst {members[0]['slack']:.1f} ps")
        seen = set()
        for path in members:
            # SI is tied to D until the chains are stitched, so each path shows twice
            if (path["start"], path["end"]) in seen:
                continue
            seen.add((path["start"], path["end"]))
            stages = [s for s in path["stages"] if not s[1].endswith(("/CLK", "/clk"))]
            logic = sum(s[0] for s in stages)
            top = sorted(stages, reverse=True)[:args.stages]
            print(f"  {path['slack']:8.1f}  {path['start']} -> {path['end']}")
            print(f"            {len(stages)} stages, {logic:.0f} ps; "
                  + ", ".join(f"{cell} {delay:.0f}" for delay, _, cell in top))

if __name__ == "__main__":
    main()
