#!/usr/bin/env python3
# Netlist with one scan flop cut out of its chain

import argparse
import re
import sys


def instance_span(lines, name):
    pattern = re.compile(r"^\s*SDF\S+\s+\\?" + re.escape(name) + r"\s*\(")
    for start, line in enumerate(lines):
        if pattern.match(line):
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    sys.exit(f"skip_flop: {name} not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the flop and its successor in the chain list
    members = []
    current = None
    for line in open(args.chains):
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif line.startswith(" ") and current == args.chain:
            members.append(fields[0])
    skipped, follower = members[args.position], members[args.position + 1]

    # give the successor the skipped flop's scan input
    lines = open(args.netlist).read().split("\n")
    start, end = instance_span(lines, skipped)
    scan_input = re.search(r"\.SI\(([^)]*)\)", "\n".join(lines[start:end + 1])).group(1)
    start, end = instance_span(lines, follower)
    text = re.sub(r"\.SI\([^)]*\)", f".SI({scan_input})", "\n".join(lines[start:end + 1]))
    lines[start:end + 1] = text.split("\n")
    open(args.out, "w").write("\n".join(lines))
    print(f"skip_flop: chain {args.chain} now bypasses {skipped}; {follower} reads {scan_input.strip()}")


if __name__ == "__main__":
    main()
