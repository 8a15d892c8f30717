#!/usr/bin/env python3
"""Pin table of a block abstract, its comparison with a released table, and its check against the pin plan"""

import argparse
import hashlib
import os
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
EDGES = ("west", "east", "south", "north")
OUTLINE_TABLE = "flow/outlines.txt"
PIN_GROUPS = "flow/pin_groups.txt"
SIGNAL_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
CLOCK_LAYERS = {"west": "M4", "east": "M4", "north": "M7", "south": "M7"}
BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
PORT = re.compile(r"^\w+(\[\d+\])?$")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SYMMETRY", "SITE", "SOURCE", "POWER", "PROPERTY",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                  "PROPERTY", "ANTENNAMODEL"}

failures = 0


class Unreadable(Exception):
    pass


def fail(message):
    global failures
    print(f"views: FAIL, {message}")
    failures += 1


def stop(prefix, message):
    print(f"{prefix}: FAIL, {message}")
    sys.exit(1)


class Rect:
    def __init__(self, layer, words):
        self.layer = layer
        self.words = tuple(words)
        try:
            self.values = tuple(Decimal(word) for word in words)
        except InvalidOperation:
            raise Unreadable(f"RECT {' '.join(words)} holds a word that is no number")
        if len(self.values) != 4 or not all(value.is_finite() for value in self.values):
            raise Unreadable(f"RECT {' '.join(words)} is no rectangle")

    def text(self):
        return "(" + " ".join(self.words) + ")"

    def edges(self, width, height):
        x0, y0, x1, y1 = self.values
        touched = {"west": min(x0, x1) == 0, "east": max(x0, x1) == width,
                   "south": min(y0, y1) == 0, "north": max(y0, y1) == height}
        return {edge for edge, touches in touched.items() if touches}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "SIGNAL"
        self.rects = []

    def layers(self):
        return sorted({rect.layer for rect in self.rects})

    def edge(self, width, height):
        touched = set()
        for rect in self.rects:
            touched |= rect.edges(width, height)
        return ",".join(edge for edge in EDGES if edge in touched) or "none"


class Block:
    def __init__(self):
        self.release = None
        self.macro = None
        self.size = None
        self.pins = {}

    def width_height(self):
        return tuple(Decimal(word) for word in self.size)


# Read a LEF abstract of one macro
def read_lef(path):
    with open(path) as handle:
        lines = [line.split("#", 1)[0] for line in handle]
    tokens = TOKEN.findall("\n".join(lines))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside a statement or block")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"'{token}' stands where '{expected}' belongs (token {position})")
        return token

    def statement():
        words = []
        while True:
            token = take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(name):
        while True:
            token = take()
            if token == "END" and position < len(tokens) and tokens[position] == name:
                take()
                return

    block = Block()
    while position < len(tokens):
        keyword = take()
        if keyword == "END":
            take("LIBRARY")
            break
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(keyword)
        elif keyword == "MACRO":
            if block.macro is not None:
                raise Unreadable(f"a second MACRO {tokens[position]} follows {block.macro}")
            block.macro = take()
            read_macro(block, take, statement)
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            raise Unreadable(f"it holds a {keyword} definition, so it is no block abstract")
        else:
            statement()
    if block.macro is None:
        raise Unreadable("it holds no MACRO")
    if block.size is None:
        raise Unreadable(f"MACRO {block.macro} gives no SIZE")
    return block


def read_macro(block, take, statement):
    while True:
        keyword = take()
        if keyword == "END":
            take(block.macro)
            return
        if keyword == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"SIZE {' '.join(words)} is not 'SIZE width BY height'")
            try:
                if not all(Decimal(word) > 0 for word in (words[0], words[2])):
                    raise Unreadable(f"SIZE {' '.join(words)} is not positive")
            except InvalidOperation:
                raise Unreadable(f"SIZE {' '.join(words)} holds a word that is no number")
            block.size = (words[0], words[2])
        elif keyword == "PIN":
            pin = Pin(take())
            if pin.name in block.pins:
                raise Unreadable(f"PIN {pin.name} stands twice")
            block.pins[pin.name] = pin
            read_pin(pin, take, statement)
        elif keyword in ("OBS", "DENSITY"):
            while take() != "END":
                pass
        elif keyword in MACRO_STATEMENTS:
            statement()
        else:
            raise Unreadable(f"MACRO {block.macro} holds an unknown statement {keyword}")


def read_pin(pin, take, statement):
    while True:
        keyword = take()
        if keyword == "END":
            take(pin.name)
            return
        if keyword == "DIRECTION":
            words = statement()
            pin.direction = words[0].lower() if words else "none"
        elif keyword == "USE":
            words = statement()
            pin.use = words[0] if words else pin.use
        elif keyword == "PORT":
            read_port(pin, take, statement)
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            statement()
        else:
            raise Unreadable(f"PIN {pin.name} holds an unknown statement {keyword}")


def read_port(pin, take, statement):
    layer = None
    while True:
        keyword = take()
        if keyword == "END":
            return
        words = statement()
        if keyword == "CLASS":
            continue
        if keyword == "LAYER":
            if not words:
                raise Unreadable(f"PIN {pin.name} has a LAYER statement without a layer")
            layer = words[0]
        elif keyword == "RECT":
            if layer is None:
                raise Unreadable(f"PIN {pin.name} has a RECT before any LAYER")
            if words[:1] == ["MASK"] or "ITERATE" in words:
                raise Unreadable(f"PIN {pin.name} has RECT {' '.join(words)}, a mask or iterated shape that is not read")
            pin.rects.append(Rect(layer, words))
        else:
            raise Unreadable(f"PIN {pin.name} has a {keyword} shape, which is not read")


def load_lef(path, prefix):
    if not os.path.isfile(path):
        stop(prefix, f"{path} is missing")
    try:
        block = read_lef(path)
    except Unreadable as error:
        stop(prefix, f"{path} is unreadable: {error}")
    if not block.pins:
        stop(prefix, f"{path} gives MACRO {block.macro} no pins")
    return block


def row(pin, width, height):
    layers = pin.layers()
    if len(layers) == 1:
        rects = [",".join(rect.words) for rect in pin.rects]
    else:
        rects = [f"{rect.layer}:" + ",".join(rect.words) for rect in pin.rects]
    return " ".join([pin.name, pin.direction, ",".join(layers), pin.edge(width, height)] + rects)


# Write the table of an abstract
def write(arguments):
    block = load_lef(arguments.lef, "pin_table")
    width, height = block.width_height()
    print(f"pin_table: {arguments.lef} holds {block.macro}, SIZE {block.size[0]} BY {block.size[1]}, "
          f"{len(block.pins)} pins")
    bare = [name for name, pin in block.pins.items() if not pin.rects]
    if bare:
        stop("pin_table", f"{len(bare)} pins have no shapes, such as {bare[0]}")

    with open(arguments.lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    words = [word for word in sys.argv[1:] if not word.startswith("--made-by=")]
    if "--made-by" in words:
        del words[words.index("--made-by"):words.index("--made-by") + 2]
    command = shlex.join(["python3", "scripts/pin_table.py"] + words)
    supplies = [pin for pin in block.pins.values() if pin.use in ("POWER", "GROUND")]
    supply_text = ", ".join(f"{pin.name} on {','.join(pin.layers())}" for pin in supplies) or "none"
    release = arguments.release
    lines = [
        f"# Generated from release {release}'s views (release {release}, commit {arguments.commit}) by: {command}",
        f"# The LEF's sha256 is {digest}. Regenerate the table, never edit it.",
        *([f"# {arguments.made_by} ran that command."] if arguments.made_by else []),
        f"# It holds the macro, its SIZE and a row for each of {len(block.pins)} pins, "
        f"{len(block.pins) - len(supplies)} signal pins and {len(supplies)} supply pins ({supply_text}).",
        "# Row: pin, direction, layer, edge (west, east, south, north or none), then each RECT in um as written,",
        "# x0,y0,x1,y1, with its layer in front where a pin has shapes on more than one layer.",
        f"release {release} {arguments.commit}",
        f"macro {block.macro}",
        f"size {block.size[0]} {block.size[1]}",
    ]
    lines += [row(pin, width, height) for pin in block.pins.values()]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    edges = Counter(pin.edge(width, height) for pin in block.pins.values())
    print("pin_table: " + ", ".join(f"{edges[edge]} {edge_text(edge)}" for edge in sorted(edges, key=edge_order)))
    print(f"pin_table: wrote {arguments.out}")


# Read a table written above
def read_table(path):
    if not os.path.isfile(path):
        stop("views", f"table {path} is missing")
    block = Block()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if number == 1 and not line.startswith("# Generated from "):
                stop("views", f"{path} does not begin with the line that says where it was generated from")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "release" and len(fields) == 3:
                block.release = fields[1:]
                continue
            if fields[0] == "macro" and len(fields) == 2:
                block.macro = fields[1]
                continue
            if fields[0] == "size" and len(fields) == 3:
                block.size = (fields[1], fields[2])
                try:
                    width, height = block.width_height()
                except InvalidOperation:
                    stop("views", f"{where}: unreadable size '{line.rstrip()}'")
                continue
            if block.size is None or len(fields) < 5:
                stop("views", f"{where}: unreadable line '{line.rstrip()}'")
            pin = Pin(fields[0])
            pin.direction = fields[1]
            layers = fields[2].split(",")
            try:
                for word in fields[4:]:
                    layer, _, corners = word.rpartition(":")
                    if not layer and len(layers) != 1:
                        raise Unreadable(f"rect {word} gives no layer, and the pin has several")
                    pin.rects.append(Rect(layer or layers[0], corners.split(",")))
            except Unreadable as error:
                stop("views", f"{where}: {error}")
            if pin.layers() != sorted(layers) or pin.edge(width, height) != fields[3]:
                stop("views", f"{where}: the layer or edge column of {pin.name} does not follow from its rects")
            if pin.name in block.pins:
                stop("views", f"{where}: {pin.name} stands twice")
            block.pins[pin.name] = pin
    if block.release is None or block.macro is None or block.size is None:
        stop("views", f"{path} gives no release, macro or size")
    if not block.pins:
        stop("views", f"{path} holds no pins")
    return block


def edge_order(edge):
    order = EDGES + ("none",)
    return (order.index(edge) if edge in order else len(order), edge)


def edge_text(edge):
    return "on no edge" if edge == "none" else f"on the {edge} edge"


def compare_rects(name, found, expected, label, same_layers):
    found_corners = Counter(rect.values for rect in found)
    expected_corners = Counter(rect.values for rect in expected)
    if found_corners == expected_corners:
        placed = Counter((rect.layer, rect.values) for rect in found)
        if same_layers and placed != Counter((rect.layer, rect.values) for rect in expected):
            fail(f"{name} has its rects on other layers than in {label}")
        return
    extra = sorted((found_corners - expected_corners).elements())
    missing = sorted((expected_corners - found_corners).elements())
    words = {rect.values: rect.text() for rect in expected + found}

    # Pair each lost rect with the nearest new one, so that a moved shape reads as one move
    while missing and extra:
        old, new = min(((old, new) for old in missing for new in extra),
                       key=lambda pair: sum(abs(a - b) for a, b in zip(*pair)))
        fail(f"{name} moved from {words[old]} to {words[new]}")
        missing.remove(old)
        extra.remove(new)
    for old in missing:
        fail(f"{name} lacks {label}'s rect {words[old]}")
    for new in extra:
        fail(f"{name} has a rect {words[new]} that {label} lacks")


# Compare an abstract with the released table
def check(arguments):
    print(f"views: reading {arguments.lef} and {arguments.table}")
    block = load_lef(arguments.lef, "views")
    release = read_table(arguments.table)
    label = f"release {release.release[0]}"
    width, height = block.width_height()
    release_width, release_height = release.width_height()
    print(f"views: {block.macro} has SIZE {block.size[0]} BY {block.size[1]} and {len(block.pins)} pins, "
          f"{label} (commit {release.release[1]}) {release.size[0]} BY {release.size[1]} and {len(release.pins)} pins")

    # Compare the macro and its size
    if block.macro != release.macro:
        fail(f"the LEF's macro is {block.macro}, {label}'s {release.macro}")
    if (width, height) != (release_width, release_height):
        fail(f"SIZE is {block.size[0]} BY {block.size[1]}, {label}'s {release.size[0]} BY {release.size[1]}")

    # Compare every released pin, edge by edge
    checked = Counter()
    equal = Counter()
    for name, expected in release.pins.items():
        edge = expected.edge(release_width, release_height)
        checked[edge] += 1
        if name not in block.pins:
            fail(f"pin {name} of {label} is missing")
            continue
        faults = failures
        pin = block.pins[name]
        if pin.direction != expected.direction:
            fail(f"{name} is {pin.direction} in the LEF and {expected.direction} in {label}")
        same_layers = pin.layers() == expected.layers()
        if not same_layers:
            fail(f"{name} is on {','.join(pin.layers()) or 'no layer'} in the LEF and on "
                 f"{','.join(expected.layers())} in {label}")
        if pin.edge(width, height) != edge:
            fail(f"{name} is {edge_text(pin.edge(width, height))} in the LEF and {edge_text(edge)} in {label}")
        compare_rects(name, pin.rects, expected.rects, label, same_layers)
        if failures == faults:
            equal[edge] += 1
    for name in block.pins:
        if name not in release.pins:
            fail(f"pin {name} is not in {label}")
    for edge in sorted(checked, key=edge_order):
        print(f"views: {edge:5s} {equal[edge]} of {checked[edge]} pins equal {label}'s")

    if failures:
        print(f"views: FAIL, {failures} difference{'s' if failures > 1 else ''} from {label}'s pins")
        sys.exit(1)
    print(f"views: PASS, SIZE and all {len(release.pins)} pins equal {label}'s")


# Read an outline's rows of the outline table
def read_outline(path, name):
    if not os.path.isfile(path):
        stop("views", f"outline table {path} is missing")
    outline = {"pins": [], "clocks": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields or fields[0] != name:
                continue
            where = f"{path}:{number}"
            if len(fields) < 2:
                stop("views", f"{where}: row '{line.rstrip()}' names no item")
            item, values = fields[1], fields[2:]
            try:
                if item == "core_um" and len(values) == 2:
                    outline["core"] = tuple(Decimal(value) for value in values)
                elif item == "margin_um" and len(values) == 1:
                    outline["margin"] = Decimal(values[0])
                elif item == "pins" and len(values) == 3 and values[1] in EDGES:
                    outline["pins"].append(tuple(values))
                elif item == "clock" and len(values) == 2 and values[1] in EDGES:
                    outline["clocks"].append(tuple(values))
                elif item in ("core_um", "margin_um", "pins", "clock"):
                    stop("views", f"{where}: unreadable {item} row '{line.rstrip()}'")
            except InvalidOperation:
                stop("views", f"{where}: '{line.rstrip()}' holds a word that is no number")
    if "core" not in outline or "margin" not in outline or not outline["pins"]:
        stop("views", f"{path} gives outline {name} no core_um, margin_um or pins rows")
    return outline


# Read the ports of each group, in their order along the edge
def read_groups(path):
    if not os.path.isfile(path):
        stop("views", f"pin group table {path} is missing")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            ports = groups.setdefault(fields[0], [])
            for word in fields[1:]:
                bus = BUS.match(word)
                if bus and int(bus.group(2)) <= int(bus.group(3)):
                    ports += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
                elif PORT.match(word):
                    ports.append(word)
                else:
                    stop("views", f"{path}:{number}: unreadable port '{word}'")
    if not groups:
        stop("views", f"{path} holds no groups")
    return groups


# Each planned port with its edge and layer
def planned_pins(arguments):
    outline = read_outline(arguments.outlines, arguments.outline)
    groups = read_groups(arguments.groups)
    edges = {}
    places = []
    for group, edge, span in outline["pins"]:
        if group not in groups:
            stop("views", f"the {arguments.outline} outline puts group {group}, which {arguments.groups} lacks, "
                          f"on the {edge} edge")
        if edge in edges:
            stop("views", f"the {arguments.outline} outline puts two groups on the {edge} edge")
        edges[edge] = (group, groups[group])
        layers = SIGNAL_LAYERS[edge]
        places += [(name, edge, layers[index % 2], group) for index, name in enumerate(groups[group])]
    clocks = {}
    for name, edge in outline["clocks"]:
        if edge not in edges:
            stop("views", f"the {arguments.outline} outline puts {name} on the {edge} edge, which has no group")
        clocks[edge] = name
        places.append((name, edge, CLOCK_LAYERS[edge], "clock"))
    return outline, edges, clocks, places


def along(pin, edge):
    x0, y0, x1, y1 = pin.rects[0].values
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def um(value):
    return format(value.normalize(), "f")


# Check an abstract against the outline's pin plan
def plan(arguments):
    print(f"views: reading {arguments.lef} against the {arguments.outline} outline's pin plan "
          f"({arguments.outlines}, {arguments.groups})")
    block = load_lef(arguments.lef, "views")
    outline, edges, clocks, places = planned_pins(arguments)
    width, height = block.width_height()

    # Compare the size with the die
    core_width, core_height = outline["core"]
    die = (core_width + 2 * outline["margin"], core_height + 2 * outline["margin"])
    print(f"views: {block.macro} has SIZE {block.size[0]} BY {block.size[1]}, the {arguments.outline} outline's die "
          f"{um(die[0])} BY {um(die[1])} (core {um(core_width)} BY {um(core_height)}, margin {um(outline['margin'])})")
    if (width, height) != die:
        fail(f"SIZE is {block.size[0]} BY {block.size[1]}, not the die's {um(die[0])} BY {um(die[1])}")

    # Match the planned ports with the signal pins
    signals = {name: pin for name, pin in block.pins.items() if pin.use not in ("POWER", "GROUND")}
    counts = Counter(name for name, *_ in places)
    for name, count in counts.items():
        if count > 1:
            fail(f"{name} is planned {count} times")
    for name, *_ in places:
        if name not in signals:
            fail(f"planned port {name} has no pin in the abstract")
    for name in signals:
        if name not in counts:
            fail(f"pin {name} has no place in the {arguments.outline} outline's pin plan")

    # Check each pin's edge and layer
    positions = {}
    for name, edge, layer, group in places:
        pin = signals.get(name)
        if pin is None:
            continue
        if len(pin.rects) != 1:
            fail(f"{name} has {len(pin.rects)} shapes, not one")
            continue
        found = pin.edge(width, height)
        if found != edge:
            fail(f"{name} is {edge_text(found)}, planned on the {edge} edge")
            continue
        if pin.layers() != [layer]:
            fail(f"{name} is on {','.join(pin.layers())}, planned on {layer} ({group} on the {edge} edge)")
        positions[name] = along(pin, edge)

    # Check the order along each edge, and each clock near the middle of its edge's pins
    for edge in EDGES:
        if edge not in edges:
            continue
        group, names = edges[edge]
        placed = [(name, positions[name]) for name in names if name in positions]
        faults = [f"{after} lies at {um(high)} um along the {edge} edge, not beyond {before} at {um(low)} um, "
                  f"which comes before it in group {group}"
                  for (before, low), (after, high) in zip(placed, placed[1:]) if high <= low]
        text = f"views: {edge:5s} {len(placed)} of {len(names)} {group} pins on {'/'.join(SIGNAL_LAYERS[edge])}"
        if placed:
            text += f" from {um(placed[0][1])} to {um(placed[-1][1])} um"
        clock = clocks.get(edge)
        if clock in positions and len(placed) > 1:
            middle = (placed[0][1] + placed[-1][1]) / 2
            step = (placed[-1][1] - placed[0][1]) / (len(placed) - 1)
            text += f", {clock} at {um(positions[clock])} um (middle {um(middle)})"
            if abs(positions[clock] - middle) > step:
                faults.append(f"{clock} lies at {um(positions[clock])} um along the {edge} edge, more than one pin "
                              f"step ({step:.3f} um) from the middle of its pins at {um(middle)} um")
        print(text)
        for fault in faults:
            fail(fault)

    if failures:
        print(f"views: FAIL, {failures} difference{'s' if failures > 1 else ''} from the {arguments.outline} "
              f"outline's pin plan")
        sys.exit(1)
    print(f"views: PASS, SIZE is the {arguments.outline} outline's die and all {len(places)} signal pins lie on "
          f"their planned edges and layers, in group order")


# Print a port's planned edge and layer
def locate(arguments):
    _, _, _, places = planned_pins(arguments)
    found = [(edge, layer) for name, edge, layer, _ in places if name == arguments.port]
    if len(found) != 1:
        stop("views", f"{arguments.port} is planned {len(found)} times in the {arguments.outline} outline")
    print(*found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the pin table of an abstract")
    writer.add_argument("lef")
    writer.add_argument("--release", required=True, help="release whose views hold the LEF, such as 1.2")
    writer.add_argument("--commit", required=True, help="commit that the release's views were built from")
    writer.add_argument("--out", required=True)
    writer.add_argument("--made-by", help="command that ran this one, for the table's header")
    checker = modes.add_parser("check", help="compare an abstract with a pin table")
    checker.add_argument("lef")
    checker.add_argument("table")
    planner = modes.add_parser("plan", help="check an abstract against an outline's pin plan")
    planner.add_argument("lef")
    finder = modes.add_parser("where", help="print a port's planned edge and layer")
    finder.add_argument("port")
    for mode in (planner, finder):
        mode.add_argument("--outline", required=True, help="outline of the outline table, such as wide")
        mode.add_argument("--outlines", default=OUTLINE_TABLE, help="outline table")
        mode.add_argument("--groups", default=PIN_GROUPS, help="pin group table")
    arguments = parser.parse_args()
    {"write": write, "check": check, "plan": plan, "where": locate}[arguments.mode](arguments)


if __name__ == "__main__":
    main()
