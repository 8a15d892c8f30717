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

# Kinds that only the groups nearest the noc_clk registers hold, one each
EXTRA = {
    "nocflop": ("SDFHx1", 1),
}

# Clock of each spare flop kind
CLOCKS = ("core_clk", "noc_clk")
FLOP_CLOCK = {"flop": "core_clk", "nocflop": "noc_clk"}
REGISTER = re.compile(r"(SDF|DFF)")

# Cells that a clock passes through, and the pin that it enters by
CLOCK_CELLS = ((re.compile(r"ICG"), "CLK"), (re.compile(r"(BUF|INV)"), "A"))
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

    # Trace each clock port through gates, buffers and inverters to the clock pins it reaches
    net_members = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_members[net].append((instance, pin))
    clock_of = {}
    for clock in CLOCKS:
        nets = [net for net, connections in design.nets.items() if ("PIN", clock) in connections]
        if not nets:
            fail(f"no net holds the clock port {clock}")
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in net_members[net]:
                if instance == "PIN" or instance not in design.components:
                    continue
                master = design.components[instance][0]
                if REGISTER.match(master) and pin == "CLK":
                    if clock_of.get(instance, clock) != clock:
                        fail(f"{instance} is reached by both {clock_of[instance]} and {clock}")
                    clock_of[instance] = clock
                    continue
                for pattern, input_pin in CLOCK_CELLS:
                    if pattern.match(master) and pin == input_pin:
                        nets.extend(pin_net[(instance, output)] for output in masters[master].outputs
                                    if (instance, output) in pin_net)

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
            if match.group(2) not in MIX and match.group(2) not in EXTRA:
                fail(f"spare {name} is of no known kind")
            groups[int(match.group(1))].append((name, match.group(2), master))
            continue
        if masters[master].kind in STANDARD_CLASSES:
            cell_area += masters[master].width * masters[master].height
        if REGISTER.match(master):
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
        for kind, (cell, count) in EXTRA.items():
            if counts[kind] not in (0, count):
                changed.append(f"group {number:02d} holds {counts[kind]} {kind}, not 0 or {count}")
        for name, kind, master in members:
            kinds[kind] += 1
            spare_area += masters[master].width * masters[master].height
            cell = (MIX.get(kind) or EXTRA[kind])[0]
            if master != cell + FLAVOR:
                changed.append(f"{name} is {master}, not {cell}{FLAVOR}")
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

    # Find the spare flops of each clock
    # A spare flop whose clock pin no clock reaches, or one on a clock other
    # than its kind's, was cut from the tree or joined to the wrong one.
    flop_groups = {clock: set() for clock in CLOCKS}
    flop_cells = Counter()
    for number, members in groups.items():
        for name, kind, master in members:
            if kind not in FLOP_CLOCK:
                continue
            clock = clock_of.get(name)
            flop_cells[(kind, clock or "none")] += 1
            if clock is None:
                changed.append(f"{name} is clocked by neither {' nor '.join(CLOCKS)}")
            elif clock != FLOP_CLOCK[kind]:
                changed.append(f"{name} is on {clock}, not {FLOP_CLOCK[kind]}")
            else:
                flop_groups[clock].add(number)

    # Find the register of each clock farthest from its nearest group with a flop on that clock
    centres = {}
    for number, members in groups.items():
        points = [centre(name) for name, kind, master in members]
        centres[number] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    unclocked = [name for name in registers if name not in clock_of]
    clock_registers = {clock: [name for name in registers if clock_of.get(name) == clock] for clock in CLOCKS}
    farthest = {}
    missing = []
    for clock in CLOCKS:
        if not clock_registers[clock]:
            missing.append(f"no register on {clock}")
        if not flop_groups[clock]:
            missing.append(f"no spare flop on {clock}")
        if not clock_registers[clock] or not flop_groups[clock]:
            continue
        farthest[clock] = (0.0, "", None)
        for name in clock_registers[clock]:
            x, y = centre(name)
            distance, group = min((math.hypot(x - centres[number][0], y - centres[number][1]), number)
                                  for number in flop_groups[clock])
            if distance > farthest[clock][0]:
                farthest[clock] = (distance, name, group)

    # Print the tables
    print(f"spare_report: {len(groups)} groups, {sum(kinds.values())} cells")
    print(f"spare_report: {'kind':8s} {'master':24s} {'clock':9s} {'cells':>6s}")
    for kind, (cell, count) in list(MIX.items()) + list(EXTRA.items()):
        if kind in FLOP_CLOCK:
            for (flop_kind, clock), cells in sorted(flop_cells.items()):
                if flop_kind == kind:
                    print(f"spare_report: {kind:8s} {cell + FLAVOR:24s} {clock:9s} {cells:6d}")
            if not any(flop_kind == kind for flop_kind, clock in flop_cells):
                print(f"spare_report: {kind:8s} {cell + FLAVOR:24s} {'-':9s} {0:6d}")
        else:
            print(f"spare_report: {kind:8s} {cell + FLAVOR:24s} {'-':9s} {kinds[kind]:6d}")
    for clock in CLOCKS:
        print(f"spare_report: {clock}: {len(clock_registers[clock])} registers, {len(flop_groups[clock])} groups with a flop on it")
    print(f"spare_report: spare area {spare_area:.1f} um2, {share:.2f}% of the {cell_area:.1f} um2 of other standard cells"
          f" (limit {AREA_SHARE_LIMIT}%)")
    for clock, (distance, name, group) in farthest.items():
        print(f"spare_report: farthest {clock} register {name} is {distance:.1f} um from group {group:02d}"
              f" (limit {REACH_LIMIT_UM} um)")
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
    if missing:
        faults.append(", ".join(missing))
    if unclocked:
        faults.append(f"{len(unclocked)} registers on neither {' nor '.join(CLOCKS)}, such as {', '.join(unclocked[:3])}")
    for clock, (distance, name, group) in farthest.items():
        if distance > REACH_LIMIT_UM:
            faults.append(f"{clock} register {name} is {distance:.1f} um from the nearest group with a {clock} flop,"
                          f" over {REACH_LIMIT_UM} um")
    if faults:
        fail("; ".join(faults))
    print("spare_report: PASS")


if __name__ == "__main__":
    main()
