#!/usr/bin/env python3
"""Spare cell report of a placed or routed layout"""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lefs

AREA_SHARE_LIMIT = 2.0
REACH_LIMIT_UM = 20.0
FLAVOR = "_ASAP7_75t_L"
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

# Kind, master and count of each group
MIX = {
    "flop": ("SDFHx1", 1),
    "xor2": ("XOR2x1", 1),
    "nand3": ("NAND3x1", 1),
    "nor3": ("NOR3x1", 1),
    "aoi22": ("AOI22x1", 1),
    "oai22": ("OAI22x1", 1),
    "aoi21": ("AOI21x1", 2),
    "oai21": ("OAI21x1", 1),
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "and2": ("AND2x2", 1),
    "or2": ("OR2x2", 1),
    "buf": ("BUFx2", 1),
    "inv": ("INVx1", 2),
    "tielo": ("TIELOx1", 1),
    "tiehi": ("TIEHIx1", 1),
}
TIES = {"tielo", "tiehi"}
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def fail(message):
    print(f"spare_report: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", help="platform folder with lef/ (default: build/platform/asap7 of this project)")
    parser.add_argument("--report", help="table of every spare cell and its state")
    arguments = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = arguments.platform or os.path.join(project, "build", "platform", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not os.path.exists(arguments.def_file):
        fail(f"{arguments.def_file} is missing")
    if not lefs:
        fail(f"no LEF files in {platform}/lef")

    # Read the layout
    masters, sites = read_lefs(lefs)
    design = read_def(arguments.def_file)
    missing = {"COMPONENTS", "NETS"} - design.sections
    if missing:
        fail(f"{arguments.def_file} has no {' or '.join(sorted(missing))} section")
    print(f"spare_report: read {arguments.def_file} ({len(design.components)} components, {len(design.nets)} nets)"
          f" and {len(lefs)} LEF files of {platform}/lef")
    unknown = sorted({master for master, location, orientation in design.components.values() if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters are in no LEF, such as {', '.join(unknown[:3])}")

    # Map each pin to its net
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def centre(name):
        master, location, orientation = design.components[name]
        if location is None:
            fail(f"{name} is not placed")
        cell = masters[master]
        return (location[0] / design.dbu + cell.width / 2, location[1] / design.dbu + cell.height / 2)

    # Sort the spares into groups, and the rest into standard cells and registers
    groups = defaultdict(list)
    cell_area = 0.0
    registers = []
    for name, (master, location, orientation) in design.components.items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            fail(f"spare {name} does not follow spare_g<NN>_<kind>[_<copy>]")
        if match:
            if match.group(2) not in MIX:
                fail(f"spare {name} is of no known kind")
            groups[int(match.group(1))].append((name, match.group(2), master))
            continue
        if masters[master].kind in STANDARD_CLASSES:
            cell_area += masters[master].width * masters[master].height
        if re.match(r"(SDF|DFF)", master):
            registers.append(name)
    if not groups:
        fail("the layout holds no spare cells (named spare_g<NN>_*)")
    if not registers:
        fail("the layout holds no registers")

    # Check every group against the mix
    # A spare of another master, flavor or size, or one missing from its
    # group, was changed by a later step of the flow.
    changed = [f"group {number:02d} is missing" for number in range(max(groups) + 1) if number not in groups]
    kinds = Counter()
    spare_area = 0.0
    for number, members in sorted(groups.items()):
        counts = Counter(kind for name, kind, master in members)
        for kind, (cell, count) in MIX.items():
            if counts[kind] != count:
                changed.append(f"group {number:02d} holds {counts[kind]} {kind}, not {count}")
        for name, kind, master in members:
            kinds[kind] += 1
            spare_area += masters[master].width * masters[master].height
            if master != MIX[kind][0] + FLAVOR:
                changed.append(f"{name} is {master}, not {MIX[kind][0]}{FLAVOR}")
    share = 100.0 * spare_area / cell_area

    # Sort each spare as free or used
    # A free spare has every input on a tie net and its output on no net.
    # The flop's clock stays on the clock tree either way.
    states = {}
    for number, members in groups.items():
        for name, kind, master in members:
            if kind in TIES:
                continue
            cell = masters[master]
            tied = all((pin_net.get((name, pin)) or "").startswith("spare_g") for pin in cell.inputs if pin != "CLK")
            open_output = all((name, pin) not in pin_net for pin in cell.outputs)
            states[name] = "free" if tied and open_output else "used"
    free = sum(1 for state in states.values() if state == "free")

    # Find the register farthest from its nearest group
    centres = {}
    for number, members in groups.items():
        points = [centre(name) for name, kind, master in members]
        centres[number] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    farthest = (0.0, "", None)
    for name in registers:
        x, y = centre(name)
        distance, group = min((math.hypot(x - gx, y - gy), number) for number, (gx, gy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, group)

    # Print the tables
    print(f"spare_report: {len(groups)} groups, {sum(kinds.values())} cells")
    print(f"spare_report: {'kind':6s} {'master':24s} {'cells':>6s}")
    for kind, (cell, count) in MIX.items():
        print(f"spare_report: {kind:6s} {cell + FLAVOR:24s} {kinds[kind]:6d}")
    print(f"spare_report: spare area {spare_area:.1f} um2, {share:.2f}% of the {cell_area:.1f} um2 of other standard cells"
          f" (limit {AREA_SHARE_LIMIT}%)")
    print(f"spare_report: farthest register {farthest[1]} is {farthest[0]:.1f} um from group {farthest[2]:02d}"
          f" (limit {REACH_LIMIT_UM} um, {len(registers)} registers)")
    print(f"spare_report: {free} spares free, {len(states) - free} used, {kinds['tielo'] + kinds['tiehi']} tie cells")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("# spare, group, kind, master, x um, y um, state\n")
            for number, members in sorted(groups.items()):
                for name, kind, master in sorted(members):
                    x, y = centre(name)
                    stream.write(f"{name} {number:02d} {kind} {master} {x:.3f} {y:.3f} {states.get(name, 'tie')}\n")
        print(f"spare_report: spares listed in {arguments.report}")

    # Judge
    faults = []
    if changed:
        faults.append(f"{len(changed)} differences from the spare mix, such as {'; '.join(changed[:3])}")
    if share > AREA_SHARE_LIMIT:
        faults.append(f"spare area is {share:.2f}% of the standard-cell area, over {AREA_SHARE_LIMIT}%")
    if farthest[0] > REACH_LIMIT_UM:
        faults.append(f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest group, over {REACH_LIMIT_UM} um")
    if faults:
        fail("; ".join(faults))
    print("spare_report: PASS")


if __name__ == "__main__":
    main()
