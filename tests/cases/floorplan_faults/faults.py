#!/usr/bin/env python3
# Faults that the floorplan check must catch

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_floorplan.py")


def rotate_macro(text, chains):
    pattern = r"(u_core\.g_bank\\\[0\\\]\.u_bank\.u_way0_ram\.u_macro fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )FN"
    return re.subn(pattern, r"\1S", text, count=1)


def pin_on_wrong_edge(text, chains):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    pattern = r"(- m2s_req_valid \+ NET m2s_req_valid[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)"
    return re.subn(pattern, lambda match: f"{match.group(1)}{die.group(1)} {match.group(3)}{match.group(4)}W",
                   text, count=1)


def broken_chain(text, chains):
    second = re.search(r"^chain 3 .*\n\s+\S+\n\s+(\S+)", open(chains).read(), re.M).group(1)
    escaped = second.replace("[", "\\[").replace("]", "\\]")
    return re.subn(r"\( " + re.escape(escaped) + r" SI \)", "", text, count=1)


def unbalanced_chains(text, chains):
    # Swap the SI pins of the 21st flop of chain 3 and the 11th of chain 4, and the two scan outputs, so that
    # every flop stays on a chain and chain 3 grows by ten flops.
    listed = {}
    for block in re.findall(r"^chain (\d+) .*\n((?:\s+\S+\n)+)", open(chains).read(), re.M):
        listed[int(block[0])] = block[1].split()
    swaps = [(f"( {listed[3][20]} SI )", f"( {listed[4][10]} SI )"), ("( PIN scan_out[3] )", "( PIN scan_out[4] )")]
    total = 0
    for first, second in swaps:
        first = first.replace("[", "\\[").replace("]", "\\]") if "PIN" not in first else first
        second = second.replace("[", "\\[").replace("]", "\\]") if "PIN" not in second else second
        if text.count(first) != 1 or text.count(second) != 1:
            return text, 0
        text = text.replace(first, "\0").replace(second, first).replace("\0", second)
        total += 1
    return text, 1 if total == 2 else 0


def wrong_top_layer(text, chains):
    return re.subn(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", text, count=1)


# name, file to change, change, miss the check must report
CASES = [
    ("rotated_macro", "def", rotate_macro, "bank 0 way0 is oriented S"),
    ("pin_on_wrong_edge", "def", pin_on_wrong_edge, "pin m2s_req_valid is on the east edge"),
    ("broken_chain", "def", broken_chain, "chain 3 does not run"),
    ("unbalanced_chains", "def", unbalanced_chains, "the core_clk chains are not balanced"),
    ("wrong_top_layer", "config", wrong_top_layer, "MAX_ROUTING_LAYER"),
]


def run(def_file, config, extra):
    result = subprocess.run([sys.executable, CHECK, def_file, config] + extra, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="flow settings (config.mk)")
    parser.add_argument("--out", default=os.path.join("build", "test", "floorplan_faults"))
    parser.add_argument("--platform", help="platform folder handed to the check")
    args = parser.parse_args()

    # check the unchanged design first
    os.makedirs(args.out, exist_ok=True)
    source = os.path.dirname(os.path.abspath(args.def_file))
    chains = os.path.join(source, "scan_chains.txt")
    extra = ["--chains", chains, "--pins", os.path.join(source, "pin_order.txt")]
    if args.platform:
        extra += ["--platform", args.platform]
    passed = 0
    failed = 0
    code, baseline = run(args.def_file, args.config, extra)
    if code not in (0, 1):
        print(f"floorplan_faults: the check can't run on the unchanged design (exit {code})\n{baseline[-3000:]}")
        return 1
    print(f"floorplan_faults: unchanged design {'passes' if code == 0 else 'fails on its own misses'}")

    # make each fault and see the check fail on it
    for name, target, change, expected in CASES:
        original = args.def_file if target == "def" else args.config
        with open(original) as stream:
            text, count = change(stream.read(), chains)
        if count != 1:
            print(f"floorplan_faults: {name}: the fault could not be made")
            failed += 1
            continue
        faulty = os.path.join(args.out, name + (".def" if target == "def" else ".mk"))
        with open(faulty, "w") as stream:
            stream.write(text)
        if target == "def":
            code, output = run(faulty, args.config, extra)
        else:
            code, output = run(args.def_file, faulty, extra)
        if code == 1 and expected in output and expected not in baseline:
            print(f"floorplan_faults: {name}: caught ({expected})")
            passed += 1
        else:
            print(f"floorplan_faults: {name}: not caught (exit {code})\n{output[-3000:]}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
