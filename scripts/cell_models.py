#!/usr/bin/env python3
# Cell models for a gate-level simulation of an ASAP7 netlist

import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CELL = re.compile(r"^(.+)_ASAP7_75t_([A-Z]+)$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\S+)\s*\(.*?^endprimitive", re.M | re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def fail(message):
    print(f"cell_models: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--macros", nargs="*", default=[], help="modules that other files model")
    parser.add_argument("--clock-to-q", default="0.05", help="register output delay in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # collect the masters that the netlist uses
    masters = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.add(match.group(1))
    masters -= set(args.macros)

    # index the kit's modules and primitives
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
    if not files:
        fail(f"no models in {args.kit}")
    for path in files:
        text = open(path).read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # rename each RVT model to the flavor that the netlist uses
    # Registers get a small clock-to-output delay, so that a register behind
    # more clock buffers never takes its neighbour's new value, whatever order
    # the simulator gives to zero-delay events.
    out = ["`timescale 1ns/10ps", ""]
    out += [text + "\n" for text in primitives.values()]
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            missing.append(master)
            continue
        base, flavor = match.groups()
        source = modules.get(f"{base}_ASAP7_75t_R")
        if source is None and PHYSICAL.match(base):
            out.append(f"module {master};\nendmodule\n")
            continue
        if source is None:
            missing.append(master)
            continue
        text = source.replace(f"{base}_ASAP7_75t_R", master, 1)
        if "altos_dff" in text or ("altos_latch" in text and "GCLK" not in text):
            text, count = REGISTER_OUTPUT.subn(rf"\1buf #{args.clock_to_q} (\2, \3);", text)
            if count != 1:
                fail(f"no single register output in the model of {master}")
        out.append(f"`celldefine\n{text}\n`endcelldefine\n")
    if missing:
        fail(f"no model for {len(missing)} masters: {' '.join(sorted(missing)[:8])}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"cell_models: {len(masters)} masters of {args.netlist} modelled in {args.out}")


if __name__ == "__main__":
    main()
