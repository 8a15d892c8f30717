#!/usr/bin/env python3
# Port timing of a block's Liberty model, by interface

import argparse
import gzip
import re
import sys

# Interfaces by port name, first match wins
INTERFACES = [
    ("M2S", r"m2s_"),
    ("tier ready", r"(near|far)_req_ready$"),
    ("tier", r"(near|far)_"),
    ("NoC", r"noc_(req|rsp)_"),
    ("migration", r"mig_"),
    ("scan", r"scan_"),
    ("reset", r"_rst_n$"),
    ("test", r"test_mode$"),
]

# Arc kinds by timing_type
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
}

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class LibertyError(Exception):
    pass


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.search(pattern, port):
            return name
    return "other"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")


def read_arcs(path):
    """Return {(interface, kind, clock): [values]} over every table entry of every port's arcs."""
    text = read_text(path)
    arcs = {}
    pin = None
    arc = None
    table = None
    depth = 0
    pin_depth = arc_depth = table_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif pin and re.match(r"timing\(\)\s*\{", stripped):
            arc, arc_depth = {"kind": None, "clock": None, "values": []}, depth
        elif arc is not None:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                arc["clock"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match:
                arc["kind"] = match.group(1)
            match = re.match(r"(\w+)\(\w*\)\s*\{", stripped)
            if match and match.group(1) in TABLES:
                table, table_depth = match.group(1), depth
        if table and "values" in stripped or (table and stripped.startswith('"')):
            for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped.replace("values", "")):
                arc["values"].append(float(value))
        depth += line.count("{") - line.count("}")
        if table and depth <= table_depth:
            table = None
        if arc is not None and depth <= arc_depth:
            kind = KINDS.get(arc["kind"])
            if kind and arc["values"]:
                key = (interface_of(pin), kind, arc["clock"])
                arcs.setdefault(key, []).extend(arc["values"])
            arc = None
        if pin and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise LibertyError(f"{path}: braces do not balance")
    if not arcs:
        raise LibertyError(f"{path}: no setup, hold or clock-to-output arc found")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Port timing of a Liberty model by interface")
    parser.add_argument("liberty", help="the model to report")
    parser.add_argument("--against", help="an earlier model of the same block to compare with")
    args = parser.parse_args()
    try:
        arcs = read_arcs(args.liberty)
        before = read_arcs(args.against) if args.against else None
    except LibertyError as error:
        print(f"liberty_ports: FAIL, {error}")
        return 1
    print(f"liberty_ports: {args.liberty}" + (f" against {args.against}" if before else ""))
    print("liberty_ports: interface, arc, clock: smallest and largest table entry in ps"
          + (", then the earlier model's and the change of the largest" if before else ""))
    for key in sorted(arcs, key=lambda item: (item[1], item[0], item[2] or "")):
        values = arcs[key]
        line = f"{key[0]:<11} {key[1]:<16} {key[2] or '-':<9} {min(values):8.1f} {max(values):8.1f}"
        if before:
            if key in before:
                old = before[key]
                line += f"   {min(old):8.1f} {max(old):8.1f}   {max(values) - max(old):+7.1f}"
            else:
                line += "   not in the earlier model"
        print(f"liberty_ports: {line}")
    if before:
        for key in sorted(set(before) - set(arcs), key=str):
            print(f"liberty_ports: {key[0]} {key[1]} {key[2]}: only in the earlier model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
