#!/usr/bin/env python3
# One pin of an abstract moved along its edge

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Copy a LEF abstract with one pin's shape moved along its edge "
                                             "or across to the opposite edge")
parser.add_argument("lef")
parser.add_argument("pin")
move = parser.add_mutually_exclusive_group(required=True)
move.add_argument("--by", type=Decimal, help="distance in um, up or to the right")
move.add_argument("--across", action="store_true", help="mirror the shape onto the opposite edge")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    lines = open(arguments.lef).read().splitlines(keepends=True)
except OSError as error:
    sys.exit(f"move_pin: {error}")
text = "".join(lines)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"move_pin: {arguments.lef} gives no SIZE")
width, height = Decimal(size.group(1)), Decimal(size.group(2))

# Find the pin's one shape
inside = False
found = []
for number, line in enumerate(lines):
    if re.match(rf"^\s*PIN\s+{re.escape(arguments.pin)}\s*$", line):
        inside = True
    elif inside and re.match(rf"^\s*END\s+{re.escape(arguments.pin)}\s*$", line):
        break
    elif inside and re.match(r"^\s*RECT\s", line):
        found.append(number)
if len(found) != 1:
    sys.exit(f"move_pin: {arguments.pin} has {len(found)} RECT lines in {arguments.lef}, not one")
number = found[0]
rect = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", lines[number], re.S)
if not rect:
    sys.exit(f"move_pin: unreadable line '{lines[number].strip()}'")
x0, y0, x1, y1 = (Decimal(word) for word in rect.group(2, 3, 4, 5))

# Shift it along the edge that it touches, or mirror it across the die
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}
if x0 == 0 or x1 == width:
    edge = "west" if x0 == 0 else "east"
    if arguments.across:
        x0, x1 = width - x1, width - x0
    else:
        y0, y1 = y0 + arguments.by, y1 + arguments.by
elif y0 == 0 or y1 == height:
    edge = "south" if y0 == 0 else "north"
    if arguments.across:
        y0, y1 = height - y1, height - y0
    else:
        x0, x1 = x0 + arguments.by, x1 + arguments.by
else:
    sys.exit(f"move_pin: {arguments.pin} touches no edge")
moved = " ".join(format(value.normalize(), "f") for value in (x0, y0, x1, y1))
lines[number] = f"{rect.group(1)}{moved}{rect.group(6)}"
with open(arguments.out, "w") as handle:
    handle.write("".join(lines))
how = f"from the {edge} edge to the {OPPOSITE[edge]} edge" if arguments.across else \
    f"{arguments.by} um along the {edge} edge"
print(f"move_pin: {arguments.pin} moved {how}, from ({' '.join(rect.group(2, 3, 4, 5))}) to ({moved}), "
      f"into {arguments.out}")
