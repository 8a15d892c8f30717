#!/usr/bin/env python3
# Scan chain list against a netlist

import argparse
import re
import sys

# Chains 0 to 13 shift on core_clk and 14 and 15 on noc_clk.
CHAIN_CLOCKS = ["core_clk"] * 14 + ["noc_clk"] * 2
SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def fail(message):
    print(f"scan_chains: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain":
                if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                    fail(f"{path}:{number}: unreadable chain line '{text}'")
                chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
            elif text.startswith(" ") and len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                fail(f"{path}:{number}: unreadable line '{text}'")
    return chains


def read_scan_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and SCAN_MASTER.match(match.group(1)):
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list written by the stitch step")
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--plusargs", required=True, help="file to write the bench's plusargs into")
    args = parser.parse_args()

    # read the list and the netlist
    chains = read_chains(args.chains)
    flops = read_scan_flops(args.netlist)
    print(f"scan_chains: {len(chains)} chains in {args.chains}, {len(flops)} scan flops in {args.netlist}")

    # hold the list to the plan
    if [chain["index"] for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        fail(f"chains are numbered {[chain['index'] for chain in chains]}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain["clock"] != CHAIN_CLOCKS[index]:
            fail(f"chain {index} shifts on {chain['clock']}, expected {CHAIN_CLOCKS[index]}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
        for name in chain["flops"]:
            if name in seen:
                fail(f"{name} stands in chain {seen[name]} and chain {index}")
            if name not in flops:
                fail(f"{name} of chain {index} is no scan flop of the netlist")
            seen[name] = index
        print(f"scan_chains: chain {index:2d} {chain['clock']:8s} {chain['length']:4d} flops")

    # every scan flop belongs to a chain, except the spare flops, which stay off them
    spares = {name for name in flops if name.startswith("spare_")}
    left_out = sorted(set(flops) - set(seen) - spares)
    print(f"scan_chains: {len(spares)} spare flops left off the chains")
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")

    # write the lengths and clocks for the bench
    noc_mask = sum(1 << chain["index"] for chain in chains if chain["clock"] == "noc_clk")
    with open(args.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+length{chain['index']}={chain['length']}\n")
        handle.write(f"+noc_chains={noc_mask:04x}\n")
    print(f"scan_chains: {len(seen)} flops in {len(chains)} chains, lengths written to {args.plusargs}")


if __name__ == "__main__":
    main()
