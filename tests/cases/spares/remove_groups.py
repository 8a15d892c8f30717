#!/usr/bin/env python3
# Spare groups taken out of the middle of a layout

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF without the spare groups near the middle of the die")
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
parser.add_argument("--radius", type=float, default=30.0, help="groups within this many um of the middle go")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
middle = ((die[0] + die[2]) / 2 / units, (die[1] + die[3]) / 2 / units)

# Find each group's centre from its cells' places
places = {}
for number, x, y in re.findall(r"^\s*- spare_g(\d+)_\S+ \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
    places.setdefault(number, []).append((int(x) / units, int(y) / units))
if not places:
    sys.exit(f"remove_groups: no spare cells in {arguments.def_file}")
gone = set()
for number, points in places.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if math.hypot(x - middle[0], y - middle[1]) <= arguments.radius:
        gone.add(number)
if not gone:
    sys.exit(f"remove_groups: no group within {arguments.radius} um of the middle")

# Drop their cells, their tie nets and their pins on other nets
pattern = "|".join(sorted(gone))
lines = []
skipping = False
removed = 0
for line in text.splitlines(keepends=True):
    if re.match(rf"\s*- spare_g({pattern})_\S+ \S+ .*;\s*$", line):
        removed += 1
        continue
    if re.match(rf"\s*- spare_g({pattern})_(lo|hi)\b", line):
        skipping = True
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    lines.append(re.sub(rf" \( spare_g({pattern})_\S+ \S+ \)", "", line))
text = "".join(lines)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, count=1, flags=re.M)
open(arguments.out, "w").write(text)
print(f"remove_groups: took out groups {', '.join(sorted(gone))} ({removed} cells) within {arguments.radius} um"
      f" of the middle, wrote {arguments.out}")
