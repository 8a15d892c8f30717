#!/usr/bin/env python3
# SLVT share of the standard-cell instances

import argparse
import gzip
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^(.+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"check_slvt: FAIL, {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read the master of every instance from a DEF's COMPONENTS section
def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                match = DEF_COMPONENT.match(line)
                if not match:
                    fail(f"unreadable component line '{line.strip()}'")
                masters.append(match.group(2))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


# Read the master of every instance from a flat netlist
def verilog_masters(path):
    masters = []
    modules = 0
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat module")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # count the instances of each threshold flavor
    is_def = ".def" in args.design
    masters = def_masters(args.design) if is_def else verilog_masters(args.design)
    counts = {}
    physical = {}
    macros = {}
    for master in masters:
        match = CELL.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        base, flavor = match.groups()
        table = physical if PHYSICAL.match(base) else counts
        table[flavor] = table.get(flavor, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard-cell instances in {args.design}")
    print(f"check_slvt: {len(masters)} instances in {args.design}")
    print(f"check_slvt: {sum(physical.values())} tap, fill and decap cells and "
          f"{sum(macros.values())} macros ({', '.join(f'{name} {count}' for name, count in sorted(macros.items()))}) not counted")
    for flavor, count in sorted(counts.items()):
        print(f"check_slvt: {flavor:3s} {count:7d} {100.0 * count / cells:6.2f}%")

    # judge the share among the logic cells
    # Tap and fill cells would dilute the share, so they are left out.
    slvt = counts.get("SL", 0)
    share = 100.0 * slvt / cells
    with_physical = 100.0 * slvt / (cells + sum(physical.values()))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: {verdict}, SLVT {slvt} of {cells} logic cells = {share:.2f}% "
          f"(limit {args.limit:.0f}%; {with_physical:.2f}% with tap and fill cells)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
