#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import glob
import math
import os
import re
import sys

# Targets
UTILIZATION = 0.53
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.05
ASPECT_TOLERANCE = 0.01
HALO_UM = 1.0
PIN_CHANNEL_UM = 6.0
BANK_CHANNEL_UM = 12.0
MACRO_HEIGHT_UM = 42.0
CLOCK_PIN_TOLERANCE_UM = 2.0
CHAIN_CLOCKS = ["core_clk"] * 14 + ["noc_clk"] * 2
SIGNAL_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
MACRO_ROLES = {
    "tag": ("fakeram7_256x34", "N"),
    "way0": ("fakeram_256x64", "FN"),
    "way1": ("fakeram_256x64", "N"),
}
# A bank of two halves (512 sets) has the narrower tag macro in each half.
TWO_HALF_TAG = "fakeram7_256x32"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
CLOCK_LAYERS = {"west": "M4", "east": "M4", "north": "M7", "south": "M7"}
FLOW_SETTINGS = {
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "POST_FLOORPLAN_TCL": "flow/scan_swap.tcl",
    "IO_CONSTRAINTS": "flow/io.tcl",
    "MACRO_PLACEMENT_TCL": "flow/macros.tcl",
    "PDN_TCL": "flow/pdn.tcl",
    "POST_GLOBAL_PLACE_TCL": "flow/scan_stitch.tcl",
}
OUTLINE_HOOKS = ("PRE_FLOORPLAN_TCL", "FOOTPRINT_TCL")
OUTLINE_SCRIPT = "flow/floorplan.tcl"


# Pin groups of the pin plan
# The layout's pin placement reads the same table.
PIN_GROUP_TABLE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "pin_groups.txt")


def read_pin_groups(path):
    """Each group's ports in their order along the edge; NAME[A:B] stands for the bits A to B."""
    if not os.path.exists(path):
        print(f"check_floorplan: cannot read {path}")
        sys.exit(2)
    groups = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            ports = groups.setdefault(words[0], [])
            for word in words[1:]:
                bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
                if bus and int(bus.group(2)) <= int(bus.group(3)):
                    ports += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
                elif re.fullmatch(r"\w+(\[\d+\])?", word):
                    ports.append(word)
                else:
                    print(f"check_floorplan: {path}:{number}: cannot read the port {word}")
                    sys.exit(2)
    return groups


PIN_GROUPS = read_pin_groups(PIN_GROUP_TABLE)

misses = []


def miss(text, key="floorplan"):
    misses.append((key, text))
    print(f"  MISS {text}")


def read_pending(path):
    """Keys of the project's own open items in signoff/pending (rows whose key has no colon)."""
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def plain(name):
    return name.replace("\\", "")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


# Outline table

class Outline:
    def __init__(self, name):
        self.name = name
        self.core_um = None
        self.margin_um = None
        self.ratio = None
        self.north_offset_um = None
        self.bank_halves = 1
        self.half_gap_um = 0.0
        self.rows_halo_y_um = HALO_UM
        self.edges = {}
        self.clocks = {}


class TableError(Exception):
    pass


def read_outline(path, name):
    """The rows of one outline in the outline table."""
    outline = Outline(name)
    known = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            known.add(words[0])
            if words[0] != name:
                continue
            item, values = (words[1], words[2:]) if len(words) > 1 else ("", [])
            try:
                if item == "core_um" and len(values) == 2:
                    outline.core_um = (float(values[0]), float(values[1]))
                elif item == "margin_um" and len(values) == 1:
                    outline.margin_um = float(values[0])
                elif item == "ratio" and len(values) == 1:
                    outline.ratio = float(values[0])
                elif item == "north_offset_um" and len(values) == 1:
                    outline.north_offset_um = float(values[0])
                elif item == "bank_halves" and values in (["1"], ["2"]):
                    outline.bank_halves = int(values[0])
                elif item == "half_gap_um" and len(values) == 1 and float(values[0]) >= 0:
                    outline.half_gap_um = float(values[0])
                elif item == "rows_halo_y_um" and len(values) == 1 and float(values[0]) >= HALO_UM:
                    outline.rows_halo_y_um = float(values[0])
                elif item in ("signoff", "cts_max_skew_ps", "channel_leaf_reach_um", "design") and len(values) == 1:
                    pass
                elif item == "srams" and values:
                    pass
                elif item == "cts_leaf_keep" and values and set(values) <= {"moved", "extremes"}:
                    pass
                elif item == "cts_leaf_build" and values in (["L"], ["SL"]):
                    pass
                elif item == "pins" and len(values) == 3 and values[0] in PIN_GROUPS and \
                        values[1] in EDGE_LAYERS and values[2] in ("band", "core", "gap"):
                    group, edge, span = values
                    if edge in outline.edges:
                        raise TableError(f"{path}:{number}: outline {name} puts two groups on the {edge} edge")
                    if (span == "band" and edge not in ("west", "east")) or \
                            (span == "gap" and edge not in ("north", "south")):
                        raise TableError(f"{path}:{number}: a {span} span does not lie along the {edge} edge")
                    outline.edges[edge] = (group, span)
                elif item == "clock" and len(values) == 2 and values[1] in EDGE_LAYERS:
                    outline.clocks[values[0]] = values[1]
                else:
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: cannot read the row: {line.strip()}")
    if name not in known:
        raise TableError(f"{path} has no outline {name} (outlines: {', '.join(sorted(known))})")
    for item in ("core_um", "margin_um", "ratio", "north_offset_um"):
        if getattr(outline, item) is None:
            raise TableError(f"{path}: outline {name} has no {item} row")
    for port, edge in outline.clocks.items():
        if edge not in outline.edges:
            raise TableError(f"{path}: outline {name} puts {port} on the {edge} edge, which has no pins row")
    return outline


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.inputs = set()
        self.outputs = set()
        self.pin_rects = {}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        direction = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[words[1]] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    direction = "SUPPLY"
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and pin not in master.pin_rects:
                    master.pin_rects[pin] = (layer, [float(value) for value in words[1:5]])
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT":
                        master.inputs.add(pin)
                    elif direction == "OUTPUT":
                        master.outputs.add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, sites


# DEF

def def_statements(path):
    """Yield (section, tokens) for each statement of the DEF."""
    section = None
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == section:
                    section = None
                tokens = []
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                section = words[0]
                continue
            tokens.extend(words)
            if words[-1] == ";":
                yield section, tokens
                tokens = []


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.row_site = None
        self.row_height = 0
        self.tracks = {}
        self.components = {}
        self.halos = {}
        self.regions = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = {}
        self.signal_layers = set()
        self.sections = set()


def read_def(path):
    design = Design()
    for section, tokens in def_statements(path):
        if section:
            design.sections.add(section)
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                design.dbu = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                design.rows.append((x, y, x + count * step))
                design.row_site = tokens[2]
            elif head == "TRACKS":
                design.tracks.setdefault(tokens[8], {})[tokens[1]] = (int(tokens[2]), int(tokens[6]))
        elif section == "COMPONENTS" and head == "-":
            name, master = plain(tokens[1]), tokens[2]
            location = None
            orientation = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    location = (int(tokens[index + 2]), int(tokens[index + 3]))
                    orientation = tokens[index + 5]
                if token == "HALO":
                    design.halos[name] = [int(value) for value in tokens[index + 1:index + 5]]
                if token == "REGION":
                    design.regions.setdefault(tokens[index + 1], []).append(name)
            design.components[name] = (master, location, orientation)
        elif section == "PINS" and head == "-":
            name = plain(tokens[1])
            layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED"):
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            design.pins[name] = (layers, place, use)
        elif section == "BLOCKAGES" and head == "-":
            if tokens[1] == "PLACEMENT":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                design.blockages.append(("SOFT" in tokens, tuple(numbers[-4:])))
        elif section == "SPECIALNETS" and head == "-":
            layers = design.special_layers.setdefault(plain(tokens[1]), set())
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
        elif section == "NETS" and head == "-":
            name = plain(tokens[1])
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((plain(tokens[index + 1]), tokens[index + 2]))
                index += 4
            design.nets[name] = connections
            for position, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED") and position + 1 < len(tokens):
                    design.signal_layers.add(tokens[position + 1])
    return design


# Checks

def check_outline(design, masters, outline):
    print(f"outline {outline.name} and utilization")
    if not design.rows:
        miss("the DEF has no rows")
        return None
    dbu = design.dbu
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + design.row_height)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    ratio = height / width
    print(f"  core {width:.3f} x {height:.3f} um, aspect ratio {ratio:.4f}")
    table_width, table_height = outline.core_um
    if (core[2] - core[0], core[3] - core[1]) != (round(table_width * dbu), round(table_height * dbu)):
        miss(f"core {width:.3f} x {height:.3f} um differs from the outline's {table_width:.3f} x {table_height:.3f} um")
    if abs(ratio - outline.ratio) > ASPECT_TOLERANCE * outline.ratio:
        miss(f"core aspect ratio {ratio:.4f}, target {outline.ratio} within {ASPECT_TOLERANCE:.0%}")

    # Hold the die to the core and its margin on every side
    margins = {"west": core[0] - design.die[0], "south": core[1] - design.die[1],
               "east": design.die[2] - core[2], "north": design.die[3] - core[3]}
    for side, margin in margins.items():
        if margin != round(outline.margin_um * dbu):
            miss(f"the {side} margin is {margin / dbu:.3f} um, expected {outline.margin_um:.3f}")
    area = 0.0
    for name, (master_name, location, orientation) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            miss(f"{name} is a {master_name}, which no LEF defines")
            continue
        if master.kind.startswith("CORE SPACER"):
            continue
        area += master.width * master.height
    utilization = area / (width * height)
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    print(f"  utilization {utilization:.1%} (cells, taps and macros), allowed {low:.0%} to {high:.0%}")
    if not low <= utilization <= high:
        miss(f"utilization {utilization:.1%} is outside {low:.0%} to {high:.0%}")
    return core


def macro_box(design, masters, name):
    master_name, (x, y), orientation = design.components[name]
    master = masters[master_name]
    width, height = round(master.width * design.dbu), round(master.height * design.dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def half_names(outline):
    """The halves of a bank, the one at the core edge last."""
    return ["low", "high"][:outline.bank_halves]


def macro_label(outline, bank, half, role):
    return f"bank {bank} {role}" if outline.bank_halves == 1 else f"bank {bank} {half} {role}"


def check_macros(design, masters, core, outline):
    print("macros")
    dbu = design.dbu
    halves = half_names(outline)
    count = 12 * len(halves)

    # Release 1.6 puts the low half's tag macro in a scope named after its
    # width (g_tag34, g_tag32) and the high half's macros in g_high.
    pattern = re.compile(r"(?:^|[./])u_core[./]g_bank(?:\[|_)(\d+)(?:\]|_)?[./]u_bank[./](g_high[./])?"
                         r"(g_tag3[24][./])?u_(tag|way0|way1)_ram[./]u_macro$")
    found = {}
    for name, (master_name, location, orientation) in design.components.items():
        master = masters.get(master_name)
        if master is None or not master.kind.startswith("BLOCK"):
            continue
        match = pattern.search(name)
        if not match or (match.group(3) and (match.group(4) != "tag" or match.group(2))):
            miss(f"macro {name} is not a bank macro")
            continue
        bank, half, role = int(match.group(1)), "high" if match.group(2) else "low", match.group(4)
        label = macro_label(outline, bank, half, role)
        if half not in halves:
            miss(f"macro {name} is of a high half, and the banks of outline {outline.name} have one half")
            continue
        expected_master, expected_orientation = MACRO_ROLES[role]
        if role == "tag" and len(halves) == 2:
            expected_master = TWO_HALF_TAG
        if master_name != expected_master:
            miss(f"{label} is {master_name}, expected {expected_master}")
        if location is None:
            miss(f"{label} is not placed")
            continue
        if orientation != expected_orientation:
            miss(f"{label} is oriented {orientation}, expected {expected_orientation}")
        found[(bank, half, role)] = name
    if len(found) != count:
        miss(f"found {len(found)} of the {count} bank macros")
        return
    boxes = {key: macro_box(design, masters, name) for key, name in found.items()}

    # Hold the north row to the outline's offset below the core top
    # The offset is zero where the core height is a whole number of M4 track
    # steps. Elsewhere the row snaps to the track grid below the edge, and only
    # that one position passes. A bank of two halves has its high half at the
    # core edge and its low half the outline's half gap from it on the band's side.
    north_offset = round(outline.north_offset_um * dbu)
    where = f"{outline.north_offset_um:.3f} um below" if north_offset else "flush with"
    print(f"  north row {where} the core top, south row flush with the core bottom")
    edge_half = halves[-1]
    for bank in range(4):
        north = bank < 2
        for half in halves:
            tag, way0, way1 = (boxes[(bank, half, role)] for role in ("tag", "way0", "way1"))
            for role, box in (("tag", tag), ("way0", way0), ("way1", way1)):
                label = macro_label(outline, bank, half, role)
                if half == edge_half and north and core[3] - box[3] != north_offset:
                    miss(f"{label} top {box[3] / dbu:.3f} is {(core[3] - box[3]) / dbu:.3f} um below the core top "
                         f"{core[3] / dbu:.3f}, expected {outline.north_offset_um:.3f}")
                if half == edge_half and not north and box[1] != core[1]:
                    miss(f"{label} bottom {box[1] / dbu:.3f} is not flush with the core bottom {core[1] / dbu:.3f}")
                if half != edge_half:
                    outer = boxes[(bank, edge_half, role)]
                    apart = outer[1] - box[3] if north else box[1] - outer[3]
                    if apart != round(outline.half_gap_um * dbu) or (box[0], box[2]) != (outer[0], outer[2]):
                        miss(f"{label} is {apart / dbu:.3f} um from the {edge_half} half's {role} and "
                             f"{(box[0] - outer[0]) / dbu:.3f} um aside, expected {outline.half_gap_um:.3f} um "
                             f"on the band's side")
            name = f"bank {bank}" if len(halves) == 1 else f"bank {bank} {half} half"
            if not tag[2] <= way0[0] < way0[2] <= way1[0]:
                miss(f"{name} is not ordered tag, way 0, way 1 from west to east")
            channel = (way1[0] - way0[2]) / dbu
            if not BANK_CHANNEL_UM <= channel < BANK_CHANNEL_UM + 0.1:
                miss(f"{name} channel is {channel:.3f} um, expected {BANK_CHANNEL_UM}")
            west_neighbour = core[0]
            for key, box in boxes.items():
                if box[2] <= tag[0] and abs(box[1] - tag[1]) < dbu:
                    west_neighbour = max(west_neighbour, box[2])
            pin_channel = (tag[0] - west_neighbour) / dbu
            if pin_channel < PIN_CHANNEL_UM:
                miss(f"{name} tag pin channel is {pin_channel:.3f} um, expected at least {PIN_CHANNEL_UM}")
            print(f"  {name}: tag at {tag[0] / dbu:.3f}, pin channel {pin_channel:.3f} um, bank channel {channel:.3f} um")
    for half in halves:
        if not (boxes[(0, half, "way1")][2] <= boxes[(1, half, "tag")][0] and
                boxes[(2, half, "way1")][2] <= boxes[(3, half, "tag")][0]):
            miss("banks 0 and 2 are not west of banks 1 and 3")

    # On tracks and halos
    # Rows keep the outline's distance above and below a macro, at least the halo.
    m4 = design.tracks.get("M4", {}).get("Y")
    for (bank, half, role), name in sorted(found.items()):
        label = macro_label(outline, bank, half, role)
        master_name, (x, y), orientation = design.components[name]
        layer, rect = masters[master_name].pin_rects["rd_out[0]"]
        pin_y = y + round((rect[1] + rect[3]) / 2 * dbu)
        if m4 is None:
            miss("the DEF has no M4 tracks")
            break
        if (pin_y - m4[0]) % m4[1] != 0:
            miss(f"{label} has its M4 pins off the tracks")
        halo = design.halos.get(name)
        if halo is None or min(halo) < round(HALO_UM * dbu):
            miss(f"{label} has no halo of {HALO_UM} um")
    margin_x = round(HALO_UM * dbu)
    margin_y = round(outline.rows_halo_y_um * dbu)
    for x0, y, x1 in design.rows:
        for (bank, half, role), box in boxes.items():
            if y + design.row_height > box[1] - margin_y and y < box[3] + margin_y and \
                    x1 > box[0] - margin_x and x0 < box[2] + margin_x:
                miss(f"a row at y {y / dbu:.3f} comes within the halo of {macro_label(outline, bank, half, role)}")
                return boxes
    return boxes


def check_keep_outs(design, boxes, outline):
    print("keep-outs")
    dbu = design.dbu
    for bank in range(4):
        for half in half_names(outline):
            tag = boxes[(bank, half, "tag")]
            wanted = (tag[0] - round(PIN_CHANNEL_UM * dbu), tag[1], tag[0], tag[3])
            if not any(soft and box == wanted for soft, box in design.blockages):
                miss(f"{macro_label(outline, bank, half, 'tag')} has no soft blockage over its pin channel")
        region = design.regions.get(f"bank{bank}_channel", [])
        print(f"  bank {bank}: {len(region)} cells held in the bank channel")
        if not region:
            miss(f"bank {bank} channel region holds no cells")


def pin_spans(design, core, boxes, outline):
    """Low and high end of each edge's pin spans along that edge, in DEF units."""
    dbu = design.dbu
    halves = half_names(outline)
    complete = boxes is not None and len(boxes) == 12 * len(halves)
    if complete:
        band = (max(box[3] for (bank, half, role), box in boxes.items() if bank >= 2),
                min(box[1] for (bank, half, role), box in boxes.items() if bank < 2))
    else:
        stack = round(MACRO_HEIGHT_UM * len(halves) * dbu)
        band = (core[1] + stack, core[3] - stack)
    spans = {}
    for edge in ("west", "east"):
        spans[(edge, "band")] = band
        spans[(edge, "core")] = (core[1], core[3])
    for edge in ("north", "south"):
        spans[(edge, "core")] = (core[0], core[2])
        if not complete:
            continue
        row = sorted((box[0], box[2]) for (bank, half, role), box in boxes.items()
                     if (bank < 2) == (edge == "north") and half == halves[-1])
        gaps = [(row[index - 1][1], row[index][0]) for index in range(1, len(row))]
        spans[(edge, "gap")] = max(gaps, key=lambda gap: gap[1] - gap[0])
    return spans


def check_pins(design, core, boxes, outline):
    print("pins")
    dbu = design.dbu
    x0, y0, x1, y1 = design.die

    # Plan each port once, from its group's or its clock's row
    plan = {}
    for edge, (group, span) in sorted(outline.edges.items()):
        for port in PIN_GROUPS[group]:
            if port in plan:
                miss(f"port {port} is planned twice")
            plan[port] = (edge, False)
    for port, edge in sorted(outline.clocks.items()):
        if port in plan:
            miss(f"port {port} is planned twice")
        plan[port] = (edge, True)
    signals = {}
    for name, (layers, place, use) in sorted(design.pins.items()):
        if use not in ("POWER", "GROUND"):
            signals[name] = (layers, place)
        elif set(layers) != {SUPPLY_TOP_LAYER}:
            miss(f"supply pin {name} is on {sorted(set(layers))}, expected {SUPPLY_TOP_LAYER}")
    for name in sorted(set(plan) - set(signals)):
        miss(f"planned port {name} is not in the DEF")
    print(f"  {len(signals)} signal ports in the DEF, {len(plan)} planned")

    # Hold each pin to its edge, layers and span
    spans = pin_spans(design, core, boxes, outline)
    counts = dict.fromkeys(EDGE_LAYERS, 0)
    for name, (layers, place) in signals.items():
        if name not in plan:
            miss(f"port {name} is in no pin group and has no clock row")
            continue
        if place is None:
            miss(f"pin {name} is not placed")
            continue
        side, clock = plan[name]
        x, y = place[0], place[1]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        counts[edge] += 1
        if edge != side:
            miss(f"pin {name} is on the {edge} edge, expected {side}")
        allowed = {CLOCK_LAYERS[side]} if clock else EDGE_LAYERS[side]
        if not set(layers) <= allowed or not layers:
            miss(f"pin {name} is on {layers}, expected one of {sorted(allowed)}")
        span = outline.edges[side][1]
        along = y if side in ("west", "east") else x
        if edge != side or (side, span) not in spans:
            continue
        low, high = spans[(side, span)]
        if not low <= along <= high:
            miss(f"pin {name} at {along / dbu:.3f} um lies outside its {span} span on the {side} edge "
                 f"({low / dbu:.3f} to {high / dbu:.3f} um)")

    # Count the pins of each edge against the plan
    for edge, (group, span) in sorted(outline.edges.items()):
        planned = sum(1 for side, clock in plan.values() if side == edge)
        where = "no span without every bank macro"
        if (edge, span) in spans:
            low, high = spans[(edge, span)]
            where = f"{low / dbu:.3f} to {high / dbu:.3f} um"
        print(f"  {edge:5s} {counts[edge]:3d} pins of {planned:3d} planned, group {group}, {span} span {where}")
        if counts[edge] != planned:
            miss(f"the {edge} edge has {counts[edge]} pins, the plan {planned}")
        if (edge, span) not in spans:
            miss(f"the {span} span of the {edge} edge can't be found without every bank macro")

    # Hold each clock near the middle of its edge's span
    for port, edge in sorted(outline.clocks.items()):
        place = signals.get(port, (None, None))[1]
        span = outline.edges[edge][1]
        if place is None or (edge, span) not in spans:
            miss(f"clock pin {port} can't be checked against the middle of its span")
            continue
        along = place[1] if edge in ("west", "east") else place[0]
        middle = sum(spans[(edge, span)]) / 2
        print(f"  {port} {(along - middle) / dbu:+.3f} um from the middle of the {edge} {span} span")
        if abs(along - middle) > CLOCK_PIN_TOLERANCE_UM * dbu:
            miss(f"clock pin {port} is {abs(along - middle) / dbu:.3f} um from the middle of its span")


def check_pin_order(design, path):
    if not os.path.exists(path):
        miss(f"pin order file {path} is missing")
        return
    listed = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            edge, layer, x, y, name = line.split()
            listed[name] = (layer, round(float(x) * design.dbu), round(float(y) * design.dbu))
    signals = {name for name, (layers, place, use) in design.pins.items() if use not in ("POWER", "GROUND")}
    if set(listed) != signals:
        miss(f"pin order file lists {len(listed)} ports, the design has {len(signals)}")
    for name, (layer, x, y) in listed.items():
        if name in design.pins:
            layers, place, use = design.pins[name]
            if place is None or layer not in layers or abs(place[0] - x) > 100 or abs(place[1] - y) > 100:
                miss(f"pin order file places {name} elsewhere than the DEF")
                return


def check_chains(design, masters, chain_file):
    print("scan chains")
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def master_of(instance):
        return masters.get(design.components.get(instance, ("",))[0])

    def is_pass(instance):
        master = master_of(instance)
        return master is not None and len(master.inputs) == 1 and len(master.outputs) == 1 and \
            not master.name.startswith(("SDF", "DFF", "ICG"))

    def forward(net):
        """Loads reached from a net through buffers and inverters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    reached.append(("PIN", pin))
                elif is_pass(instance) and pin in master_of(instance).inputs:
                    output = next(iter(master_of(instance).outputs))
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
                else:
                    reached.append((instance, pin))
        return reached

    def source(net, through_gates):
        """The port or cell that drives a net, back through buffers and clock gates."""
        for _ in range(64):
            driver = None
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    return ("PIN", pin)
                master = master_of(instance)
                if master is not None and pin in master.outputs:
                    driver = (instance, master)
            if driver is None:
                return None
            instance, master = driver
            if is_pass(instance):
                net = net_of.get((instance, next(iter(master.inputs))))
            elif through_gates and master.name.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            else:
                return (instance, master.name)
            if net is None:
                return None
        return None

    # Spare scan flops stay off the chains
    scan_flops = {name for name, (master, location, orientation) in design.components.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    plain_flops = [name for name, (master, location, orientation) in design.components.items() if master.startswith("DFF")]
    print(f"  {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    for name in sorted(scan_flops):
        se = net_of.get((name, "SE"))
        if se is None or source(se, False) != ("PIN", "scan_en"):
            miss(f"SE of {name} is not fed from scan_en")
            break

    chains = []
    used = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        end = None
        while net is not None:
            loads = forward(net)
            scan_loads = [instance for instance, pin in loads if pin == "SI"]
            if ("PIN", f"scan_out[{index}]") in loads and not scan_loads:
                end = f"scan_out[{index}]"
                break
            if len(scan_loads) != 1:
                break
            flop = scan_loads[0]
            if flop in used or flop not in scan_flops:
                miss(f"chain {index} reaches {flop} a second time or through a plain flop")
                break
            used.add(flop)
            members.append(flop)
            net = net_of.get((flop, "QN"))
        if end is None:
            miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] (broke after {len(members)} flops)")
        clocks = set()
        for flop in members:
            clock_source = source(net_of.get((flop, "CLK")), True)
            clocks.add(clock_source[1] if clock_source and clock_source[0] == "PIN" else str(clock_source))
        if clocks != {clock}:
            miss(f"chain {index} is clocked by {sorted(clocks)}, expected {clock}")
        chains.append(members)
        print(f"  chain {index:2d} {clock:8s} {len(members):4d} flops")
    if len(chains) == len(CHAIN_CLOCKS) and used != scan_flops:
        miss(f"{len(scan_flops - used)} scan flops are on no chain")

    # Hold each chain to its clock's share of the scan flops, rounded up
    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [len(chain) for chain, chain_clock in zip(chains, CHAIN_CLOCKS) if chain_clock == clock]
        if len(lengths) != CHAIN_CLOCKS.count(clock):
            continue
        limit = -(-sum(lengths) // len(lengths))
        print(f"  {clock}: {sum(lengths)} flops on {len(lengths)} chains, at most {limit} a chain")
        for index, length in [(index, len(chain)) for index, (chain, chain_clock) in enumerate(zip(chains, CHAIN_CLOCKS))
                              if chain_clock == clock]:
            if length > limit:
                miss(f"chain {index} has {length} flops, more than {limit}", "scan_chain_length")
        if max(lengths) - min(lengths) > 1:
            miss(f"the {clock} chains are not balanced ({min(lengths)} to {max(lengths)} flops)", "scan_chain_length")

    # Compare with the chain list handed to the scan shift test
    if not os.path.exists(chain_file):
        miss(f"chain list {chain_file} is missing")
        return
    listed = []
    with open(chain_file) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain"):
                listed.append([])
            elif listed:
                listed[-1].append(plain(line.strip()))
    if listed != chains:
        miss("the chain list differs from the chains in the DEF")


def check_layers(design, config):
    print("layers and flow settings")
    settings = {}
    with open(config) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    def names(value, wanted):
        return value is not None and re.search(r"(^|[/\s(])" + re.escape(wanted) + r"($|[\s)])", value)

    for key, wanted in FLOW_SETTINGS.items():
        if not names(settings.get(key), wanted):
            miss(f"{key} is {settings.get(key)!r} in {config}, expected {wanted}")
    if not any(names(settings.get(key), OUTLINE_SCRIPT) for key in OUTLINE_HOOKS):
        miss(f"neither {' nor '.join(OUTLINE_HOOKS)} names {OUTLINE_SCRIPT} in {config}")
    for net in ("VDD", "VSS"):
        layers = design.special_layers.get(net, set())
        if not layers:
            miss(f"supply net {net} has no wires")
            continue
        top = max(layers, key=layer_index)
        if top != SUPPLY_TOP_LAYER or any(layer_index(layer) > layer_index(SUPPLY_TOP_LAYER) for layer in layers):
            miss(f"supply net {net} reaches {top}, expected {SUPPLY_TOP_LAYER}")
        print(f"  {net} on {', '.join(sorted(layers, key=layer_index))}")
    high = [layer for layer in design.signal_layers if layer_index(layer) > layer_index(SIGNAL_TOP_LAYER)]
    if high:
        miss(f"signal wires on {sorted(high)}, above {SIGNAL_TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--outline", default="tall", help="outline name in the outline table (default: tall)")
    parser.add_argument("--table", help="outline table (default: flow/outlines.txt of this project)")
    parser.add_argument("--platform", help="platform folder with lef/ (default: build/platform/asap7 of this project)")
    parser.add_argument("--chains", help="scan chain list (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--pins", help="pin order file (default: pin_order.txt beside the DEF)")
    arguments = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = arguments.platform or os.path.join(project, "build", "platform", "asap7")
    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    chain_file = arguments.chains or os.path.join(folder, "scan_chains.txt")
    pin_file = arguments.pins or os.path.join(folder, "pin_order.txt")
    table = arguments.table or os.path.join(project, "flow", "outlines.txt")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    for path in (arguments.def_file, arguments.config, table):
        if not os.path.exists(path):
            print(f"check_floorplan: cannot read {path}")
            return 2
    if not lefs:
        print(f"check_floorplan: no LEF files in {platform}/lef")
        return 2

    try:
        outline = read_outline(table, arguments.outline)
    except TableError as error:
        print(f"check_floorplan: {error}")
        return 2

    print(f"check_floorplan: {arguments.def_file}, outline {outline.name}")
    masters, sites = read_lefs(lefs)
    design = read_def(arguments.def_file)
    if design.row_site not in sites:
        print(f"check_floorplan: no LEF defines the row site {design.row_site}")
        return 2
    design.row_height = round(sites[design.row_site][1] * design.dbu)
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - design.sections
    if design.die is None or missing:
        print(f"check_floorplan: the DEF lacks {sorted(missing) or ['DIEAREA']}")
        return 2

    core = check_outline(design, masters, outline)
    if core is not None:
        boxes = check_macros(design, masters, core, outline)
        if boxes and len(boxes) == 12 * outline.bank_halves:
            check_keep_outs(design, boxes, outline)
        check_pins(design, core, boxes, outline)
    check_pin_order(design, pin_file)
    check_chains(design, masters, chain_file)
    check_layers(design, arguments.config)

    # A miss listed in signoff/pending is open, not failed; a listed key
    # under which nothing misses is stale and fails like a miss.
    pending = read_pending(os.path.join(project, "signoff", "pending"))
    own_keys = {"floorplan", "scan_chain_length"}
    listed = [text for key, text in misses if key in pending]
    unlisted = [text for key, text in misses if key not in pending]
    stale = sorted(key for key in pending & own_keys if key not in {key for key, _ in misses})
    for key in stale:
        print(f"  MISS signoff/pending lists {key}, but nothing misses under it: remove the row")

    # Exit 1 on an unlisted miss and 2 on an input that can't be read
    if unlisted or stale:
        print(f"check_floorplan: FAIL, {len(unlisted) + len(stale)} misses not listed in signoff/pending")
        return 1
    if listed:
        print(f"check_floorplan: OPEN, {len(listed)} misses, each listed in signoff/pending")
        return 0
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
