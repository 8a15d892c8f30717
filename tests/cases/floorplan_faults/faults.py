#!/usr/bin/env python3
# Faults that the floorplan check must catch

import argparse
import importlib.util
import os
import re
import subprocess
import sys

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CHECK = os.path.join(PROJECT, "scripts", "check_floorplan.py")
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}
M4_PITCH_UM = 0.048


def load_check():
    spec = importlib.util.spec_from_file_location("check_floorplan", CHECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check = load_check()


def port_pattern(port):
    return r"(- " + re.escape(port) + r" \+ NET " + re.escape(port) + r"[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )"


def planned_edge(outline, port):
    return next(edge for edge, (group, span) in outline.edges.items() if port in check.PIN_GROUPS[group])


# Macro names of release 1.5 (u_bank.u_tag_ram) and of release 1.6 (the low half's tag macro in
# g_tag34 or g_tag32, the high half's macros in g_high)
MACRO = r"u_core\.g_bank\\\[{banks}\\\]\.u_bank\.{high}(?:g_tag3[24]\.)?u_(?:tag|way0|way1)_ram\.u_macro"


def half_label(outline, half):
    return "" if outline.bank_halves == 1 else f"{half} "


def rotate_macro(text, chains, outline):
    pattern = r"(u_core\.g_bank\\\[0\\\]\.u_bank\.u_way0_ram\.u_macro fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )FN"
    return re.subn(pattern, r"\1S", text, count=1)


def pin_on_wrong_edge(text, chains, outline):
    # Move m2s_req_valid straight across the die to the opposite edge
    width, height = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()
    edge = OPPOSITE[planned_edge(outline, "m2s_req_valid")]

    def move(match):
        x, y = {"west": ("0", match.group(3)), "east": (width, match.group(3)),
                "south": (match.group(2), "0"), "north": (match.group(2), height)}[edge]
        return f"{match.group(1)}{x} {y}{match.group(4)}"
    return re.subn(port_pattern("m2s_req_valid"), move, text, count=1)


def pin_outside_span(text, chains, outline):
    # Slide m2s_req_valid along its edge into the die margin, outside every span
    edge = planned_edge(outline, "m2s_req_valid")
    along = str(round(outline.margin_um * 500))

    def move(match):
        x, y = (match.group(2), along) if edge in ("west", "east") else (along, match.group(3))
        return f"{match.group(1)}{x} {y}{match.group(4)}"
    return re.subn(port_pattern("m2s_req_valid"), move, text, count=1)


def port_not_planned(text, chains, outline):
    return re.subn(r"- m2s_req_ready \+ NET m2s_req_ready ", "- m2s_req_spare + NET m2s_req_ready ", text, count=1)


def move_macros(text, banks, high, step_um):
    pattern = "(" + MACRO.format(banks=banks, high=high) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)"
    step = round(step_um * 1000)
    return re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + step}", text)


def lower_north_row(text, outline, step_um):
    # Every macro of banks 0 and 1, both halves where a bank has two
    text, count = move_macros(text, "[01]", r"(?:g_high\.)?", -step_um)
    return text, 1 if count == 6 * outline.bank_halves else 0


def north_row_lowered(text, chains, outline):
    # Lower banks 0 and 1 half an M4 pitch, off the track grid
    return lower_north_row(text, outline, M4_PITCH_UM / 2)


def north_row_lowered_on_grid(text, chains, outline):
    # Lower banks 0 and 1 a whole M4 pitch, which keeps their pins on the tracks
    return lower_north_row(text, outline, M4_PITCH_UM)


def halves_apart(text, chains, outline):
    # Raise the low half of bank 2 a whole M4 pitch farther off its high half, on the tracks
    if outline.bank_halves != 2:
        return text, None
    text, count = move_macros(text, "2", "", M4_PITCH_UM)
    return text, 1 if count == 3 else 0


def wrong_core_size(text, chains, outline):
    # Make the table's core one site wider than the layout's
    pattern = r"^(" + re.escape(outline.name) + r"\s+core_um\s+)(\S+)"
    return re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 0.054:.3f}", text,
                   count=1, flags=re.M)


def broken_chain(text, chains, outline):
    second = re.search(r"^chain 3 .*\n\s+\S+\n\s+(\S+)", open(chains).read(), re.M).group(1)
    escaped = second.replace("[", "\\[").replace("]", "\\]")
    return re.subn(r"\( " + re.escape(escaped) + r" SI \)", "", text, count=1)


def unbalanced_chains(text, chains, outline):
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


def wrong_top_layer(text, chains, outline):
    return re.subn(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", text, count=1)


# name, file to change, change, miss the check must report (or a function of the outline that gives it)
CASES = [
    ("rotated_macro", "def", rotate_macro, lambda outline: f"bank 0 {half_label(outline, 'low')}way0 is oriented S"),
    ("pin_on_wrong_edge", "def", pin_on_wrong_edge,
     lambda outline: f"pin m2s_req_valid is on the {OPPOSITE[planned_edge(outline, 'm2s_req_valid')]} edge"),
    ("pin_outside_span", "def", pin_outside_span,
     lambda outline: f"pin m2s_req_valid at {outline.margin_um / 2:.3f} um lies outside its"),
    ("port_not_planned", "def", port_not_planned, "port m2s_req_spare is in no pin group"),
    ("north_row_lowered", "def", north_row_lowered,
     lambda outline: f"is {outline.north_offset_um + M4_PITCH_UM / 2:.3f} um below the core top"),
    ("north_row_lowered_on_grid", "def", north_row_lowered_on_grid,
     lambda outline: f"is {outline.north_offset_um + M4_PITCH_UM:.3f} um below the core top"),
    ("halves_apart", "def", halves_apart,
     lambda outline: f"bank 2 low tag is {outline.half_gap_um + M4_PITCH_UM:.3f} um from the high half's tag"),
    ("wrong_core_size", "table", wrong_core_size, "differs from the outline's"),
    ("broken_chain", "def", broken_chain, "chain 3 does not run"),
    ("unbalanced_chains", "def", unbalanced_chains, "the core_clk chains are not balanced"),
    ("wrong_top_layer", "config", wrong_top_layer, "MAX_ROUTING_LAYER"),
]


def run(inputs, extra):
    result = subprocess.run([sys.executable, CHECK, inputs["def"], inputs["config"], "--table", inputs["table"]] + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="flow settings (config.mk)")
    parser.add_argument("--outline", default="tall", help="outline name in the outline table (default: tall)")
    parser.add_argument("--table", default=os.path.join(PROJECT, "flow", "outlines.txt"), help="outline table")
    parser.add_argument("--out", default=os.path.join("build", "test", "floorplan_faults"))
    parser.add_argument("--platform", help="platform folder handed to the check")
    args = parser.parse_args()

    # Read the outline that the faults are made for
    try:
        outline = check.read_outline(args.table, args.outline)
    except (OSError, check.TableError) as error:
        print(f"floorplan_faults: {error}")
        return 1

    # Check the unchanged design first
    os.makedirs(args.out, exist_ok=True)
    source = os.path.dirname(os.path.abspath(args.def_file))
    chains = os.path.join(source, "scan_chains.txt")
    extra = ["--outline", args.outline, "--chains", chains, "--pins", os.path.join(source, "pin_order.txt")]
    if args.platform:
        extra += ["--platform", args.platform]
    unchanged = {"def": args.def_file, "config": args.config, "table": args.table}
    passed = 0
    failed = 0
    print(f"floorplan_faults: outline {args.outline}, {args.def_file}")
    code, baseline = run(unchanged, extra)
    if code not in (0, 1):
        print(f"floorplan_faults: the check can't run on the unchanged design (exit {code})\n{baseline[-3000:]}")
        return 1
    print(f"floorplan_faults: unchanged design {'passes' if code == 0 else 'fails on its own misses'}")

    # Make each fault and see the check fail on it
    suffixes = {"def": ".def", "config": ".mk", "table": ".txt"}
    for name, target, change, expected in CASES:
        expected = expected(outline) if callable(expected) else expected
        with open(unchanged[target]) as stream:
            text, count = change(stream.read(), chains, outline)
        if count is None:
            print(f"floorplan_faults: {name}: not made, the outline's banks have one half")
            continue
        if count != 1:
            print(f"floorplan_faults: {name}: the fault could not be made")
            failed += 1
            continue
        faulty = os.path.join(args.out, name + suffixes[target])
        with open(faulty, "w") as stream:
            stream.write(text)
        code, output = run(dict(unchanged, **{target: faulty}), extra)
        lines = [line.strip() for line in output.splitlines() if expected in line]
        if code == 1 and lines and expected not in baseline:
            print(f"floorplan_faults: {name}: caught, exit {code}: {lines[0]}")
            passed += 1
        else:
            print(f"floorplan_faults: {name}: not caught (exit {code})\n{output[-3000:]}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
