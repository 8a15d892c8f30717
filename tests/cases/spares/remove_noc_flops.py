#!/usr/bin/env python3
# Spare noc_clk flops taken out of a layout

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF without its spare noc_clk flops (spare_g<NN>_nocflop)")
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
parser.add_argument("--keep", type=int, default=0, help="keep the flops of this many groups, lowest numbers first")
arguments = parser.parse_args()

# Choose the flops that go
text = open(arguments.def_file).read()
numbers = sorted(set(re.findall(r"^\s*- spare_g(\d+)_nocflop \S+", text, re.M)), key=int)
if len(numbers) <= arguments.keep:
    sys.exit(f"remove_noc_flops: {len(numbers)} noc_clk flops in {arguments.def_file}, none left to take out")
gone = numbers[arguments.keep:]
pattern = "|".join(gone)

# Drop their components and their pins on the nets
lines = []
removed = 0
for line in text.splitlines(keepends=True):
    if re.match(rf"\s*- spare_g({pattern})_nocflop \S+ .*;\s*$", line):
        removed += 1
        continue
    lines.append(re.sub(rf" \( spare_g({pattern})_nocflop \S+ \)", "", line))
if removed != len(gone):
    sys.exit(f"remove_noc_flops: took out {removed} components for {len(gone)} flops; a component spans lines")
text = "".join(lines)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, count=1, flags=re.M)
open(arguments.out, "w").write(text)
kept = ", ".join(numbers[:arguments.keep]) or "none"
print(f"remove_noc_flops: took out the noc_clk flops of {len(gone)} groups (kept {kept}), wrote {arguments.out}")
