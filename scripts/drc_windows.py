#!/usr/bin/env python3
# DRC window coverage
import argparse
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

# GDS layers V1 to V8 of ASAP7. Routing vias are small and lie outside the
# standard cells, so their extent follows the window closely, whereas the
# flattened cells and long wires that touch a window stretch well past it.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}

# Largest distance between a window's vias and the edge of its grid cell (um)
EDGE_TOLERANCE = 1.0


class CoverageError(Exception):
    pass


def parse_draw(argument):
    match = re.fullmatch(r"(.+):(\d+|default)", argument)
    if match:
        return pathlib.Path(match.group(1)), match.group(2), "given"
    folder = pathlib.Path(argument)
    match = re.search(r"seed(\d+)$", folder.resolve().name)
    if match:
        return folder, match.group(1), "folder name"
    return folder, "unknown", ""


def read_die(def_path):
    if not def_path.is_file():
        raise CoverageError(f"{def_path}: no DEF to read the die area from")
    units = None
    die = None
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if units is None or die is None:
        raise CoverageError(f"{def_path}: no UNITS or rectangular DIEAREA line")
    return tuple(value / units for value in die)


def window_number(path):
    return int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))


def via_box(gds_path):
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CoverageError(f"{gds_path}: {len(tops)} top cells, expected one")
    box = kdb.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += tops[0].dbbox_per_layer(index)
    if box.empty():
        raise CoverageError(f"{gds_path}: no via shapes, so its place on the die can't be told")
    return box.left, box.bottom, box.right, box.top


def check_finished(drc_folder, number):
    log_path = drc_folder / f"window{number}.log"
    result_path = drc_folder / f"window{number}.lyrdb"
    if not log_path.is_file():
        raise CoverageError(f"{log_path}: missing")
    if "DECK FINISHED" not in log_path.read_text(errors="replace").splitlines():
        raise CoverageError(f"{log_path}: no DECK FINISHED line, so the deck did not finish on window{number}")
    if not result_path.is_file():
        raise CoverageError(f"{result_path}: missing")
    try:
        root = ElementTree.parse(result_path).getroot()
    except ElementTree.ParseError as error:
        raise CoverageError(f"{result_path}: unreadable ({error})")
    if root.tag != "report-database":
        raise CoverageError(f"{result_path}: not a marker database")


def read_report(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise CoverageError(f"{report_path}: missing, so the run did not finish")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise CoverageError(f"{report_path}: no drc check")
    if drc.get("status") not in ("pass", "fail"):
        raise CoverageError(f"{report_path}: drc status is {drc.get('status')!r}, not pass or fail")
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    if not layouts:
        raise CoverageError(f"{report_path}: no GDS among the inputs")
    counts = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    return drc["status"], counts, layouts


def read_draw(folder, seed, seed_source, drawn_only):
    print(f"reading {folder}", flush=True)
    if not folder.is_dir():
        raise CoverageError(f"{folder}: not a folder")
    drc_folder = folder / "drc"
    if not drc_folder.is_dir():
        raise CoverageError(f"{folder}: no drc/ folder")
    gds_paths = sorted(drc_folder.glob("window*.gds"), key=window_number)
    if not gds_paths:
        raise CoverageError(f"{drc_folder}: no window GDS")
    status, counts, layouts = ("not judged", None, None) if drawn_only else read_report(folder)

    boxes = {}
    for gds_path in gds_paths:
        number = window_number(gds_path)
        if not drawn_only:
            check_finished(drc_folder, number)
        boxes[number] = via_box(gds_path)

    if counts is not None and counts[0] != len(boxes):
        raise CoverageError(f"{folder}: the report names {counts[0]} windows, drc/ holds {len(boxes)}")
    return {"folder": str(folder), "seed": seed, "seed_source": seed_source,
            "status": status, "counts": counts, "layouts": layouts, "boxes": boxes}


def fit_columns(low, high, boxes):
    # Take the pitch near the windows' own width that puts their centres in
    # the middle of grid cells. The median is scored, because windows at the
    # core's edge have no vias between it and the die's edge.
    length = high - low
    inner = [(box_low, box_high) for box_low, box_high in boxes
             if box_low > low + EDGE_TOLERANCE and box_high < high - EDGE_TOLERANCE]
    if not inner:
        raise CoverageError(f"every window lies at the die's edge, so the grid across {length:.3f} um can't be fitted")
    typical = sorted(box_high - box_low for box_low, box_high in inner)[len(inner) // 2]
    best = None
    for count in range(1, int(length) + 2):
        pitch = length / count
        if not typical - 2 * EDGE_TOLERANCE <= pitch <= typical + 0.2:
            continue
        offsets = sorted(abs(((box_low + box_high) / 2 - low) / pitch % 1.0 - 0.5) for box_low, box_high in inner)
        offset = offsets[len(offsets) // 2]
        if best is None or offset < best[1]:
            best = (count, offset)
    if best is None or best[1] > 0.1:
        raise CoverageError(f"the windows fit no grid across {length:.3f} um (typical width {typical:.3f} um)")
    return best[0]


def place(box, die, columns, rows):
    # Find the one grid cell that holds the window's vias and, away from the
    # die's edge, is covered by them.
    x_pitch = (die[2] - die[0]) / columns
    y_pitch = (die[3] - die[1]) / rows
    found = []
    for column in range(columns):
        for row in range(rows):
            cell = (die[0] + column * x_pitch, die[1] + row * y_pitch,
                    die[0] + (column + 1) * x_pitch, die[1] + (row + 1) * y_pitch)
            at_edge = (column == 0, row == 0, column == columns - 1, row == rows - 1)
            inside = all(box[side] >= cell[side] - EDGE_TOLERANCE for side in (0, 1)) and \
                all(box[side] <= cell[side] + EDGE_TOLERANCE for side in (2, 3))
            covers = all(at_edge[side] or box[side] <= cell[side] + EDGE_TOLERANCE for side in (0, 1)) and \
                all(at_edge[side] or box[side] >= cell[side] - EDGE_TOLERANCE for side in (2, 3))
            if inside and covers:
                found.append((column, row))
    return found[0] if len(found) == 1 else None


def grid_picture(checked, columns, rows, wanted=frozenset()):
    lines = []
    for row in reversed(range(rows)):
        marks = ""
        for column in range(columns):
            cell = (column, row)
            if cell in wanted:
                marks += "@" if cell in checked else "o"
            else:
                marks += "#" if cell in checked else "."
        lines.append(f"  {row:3d} {marks}")
    return lines


def read_shapes(path):
    # Lines of NET [LAYER] X1 Y1 X2 Y2 in microns; '#' starts a comment.
    if not path.is_file():
        raise CoverageError(f"{path}: no shape file")
    shapes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            if len(fields) not in (5, 6):
                raise ValueError
            box = tuple(float(value) for value in fields[-4:])
        except ValueError:
            raise CoverageError(f"{path}:{number}: expected NET [LAYER] X1 Y1 X2 Y2, read {line!r}")
        shapes.append((fields[0], (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
    if not shapes:
        raise CoverageError(f"{path}: no shapes")
    return shapes


def windows_of(box, die, columns, rows):
    x_pitch = (die[2] - die[0]) / columns
    y_pitch = (die[3] - die[1]) / rows
    first_column = max(0, int((box[0] - die[0]) // x_pitch))
    last_column = min(columns - 1, int((box[2] - die[0]) // x_pitch))
    first_row = max(0, int((box[1] - die[1]) // y_pitch))
    last_row = min(rows - 1, int((box[3] - die[1]) // y_pitch))
    return {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser(
        description="List the die windows that sign-off DRC draws checked, and their union.")
    parser.add_argument("draws", nargs="+", metavar="FOLDER[:SEED]",
                        help="a sign-off output folder with a drc/ subfolder; SEED is a number or 'default'")
    parser.add_argument("--def", dest="def_path", metavar="DEF", type=pathlib.Path,
                        help="DEF with the die area (default: each folder's layout/final.def)")
    parser.add_argument("--json", metavar="FILE", type=pathlib.Path, help="write the record to this file too")
    parser.add_argument("--drawn-only", action="store_true",
                        help="read only which windows each folder drew, for planning seeds; "
                             "results are not read and no window counts as checked")
    parser.add_argument("--shapes", metavar="FILE", type=pathlib.Path,
                        help="lines of NET [LAYER] X1 Y1 X2 Y2 (um), such as an ECO's rerouted wires: the windows that "
                             "they pass through must each be checked, and the rest of the die is not required")
    arguments = parser.parse_args()

    if kdb is None:
        print("error: the klayout Python module is missing; run this script with $PYTHON_EXE", file=sys.stderr)
        return 1

    try:
        # Read the shapes, then every draw
        shapes = read_shapes(arguments.shapes) if arguments.shapes else []
        draws = []
        dies = set()
        for argument in arguments.draws:
            folder, seed, seed_source = parse_draw(argument)
            draw = read_draw(folder, seed, seed_source, arguments.drawn_only)
            def_path = arguments.def_path or folder / "layout" / "final.def"
            dies.add(read_die(def_path))
            draws.append(draw)
        layouts = {json.dumps(draw["layouts"], sort_keys=True) for draw in draws if draw["layouts"]}
        if len(layouts) > 1:
            raise CoverageError("the draws checked different GDS files: " + "; ".join(sorted(layouts)))
        if len(dies) != 1:
            raise CoverageError(f"the draws come from different die areas: {sorted(dies)}")
        die = dies.pop()

        # Fit the window grid to the die
        boxes = [box for draw in draws for box in draw["boxes"].values()]
        columns = fit_columns(die[0], die[2], [(box[0], box[2]) for box in boxes])
        rows = fit_columns(die[1], die[3], [(box[1], box[3]) for box in boxes])
        total = columns * rows
        for layout in layouts:
            for path, digest in json.loads(layout).items():
                print(f"layout {path} sha256 {digest[:16]}")
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um: {columns} x {rows} = {total} windows "
              f"at a pitch of {(die[2] - die[0]) / columns:.4f} x {(die[3] - die[1]) / rows:.4f} um")

        # Place each draw's windows
        for draw in draws:
            if draw["counts"] is not None and draw["counts"][1] != total:
                raise CoverageError(f"{draw['folder']}: the report counts {draw['counts'][1]} die windows, "
                                    f"the grid gives {total}")
            draw["windows"] = {}
            for number, box in draw["boxes"].items():
                cell = place(box, die, columns, rows)
                if cell is None:
                    raise CoverageError(f"{draw['folder']}/drc/window{number}.gds: vias at "
                                        f"({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f}) "
                                        f"lie on no single window of the grid")
                if cell in draw["windows"].values():
                    raise CoverageError(f"{draw['folder']}: two window GDS files lie on window {cell[0]},{cell[1]}")
                draw["windows"][number] = cell
    except (CoverageError, OSError, RuntimeError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Print each draw
    verb = "drawn" if arguments.drawn_only else "checked"
    checked = set()
    for draw in draws:
        cells = sorted(draw["windows"].values(), key=lambda cell: (cell[1], cell[0]))
        added = len(set(cells) - checked)
        checked.update(cells)
        source = f" ({draw['seed_source']})" if draw["seed_source"] else ""
        print(f"\nseed {draw['seed']}{source}: {draw['folder']}, drc {draw['status']}, "
              f"{len(cells)} windows, {added} new")
        print("  " + " ".join(f"{column},{row}" for column, row in cells))

    # Print the union
    missing = sorted({(column, row) for column in range(columns) for row in range(rows)} - checked,
                     key=lambda cell: (cell[1], cell[0]))
    wanted = set()
    by_net = {}
    for net, box in shapes:
        cells = windows_of(box, die, columns, rows)
        wanted |= cells
        by_net.setdefault(net, set()).update(cells)
    print(f"\nunion: {len(checked)} of {total} windows {verb}, {len(missing)} never {verb}")
    print("\n".join(grid_picture(checked, columns, rows, wanted)))
    if missing:
        print(f"never {verb}: " + " ".join(f"{column},{row}" for column, row in missing))
    wanted_missing = sorted(wanted - checked, key=lambda cell: (cell[1], cell[0]))
    if shapes:
        print(f"\nshapes: {len(shapes)} boxes of {len(by_net)} nets from {arguments.shapes} pass through "
              f"{len(wanted)} windows ('@' {verb}, 'o' not {verb} above)")
        for net, cells in sorted(by_net.items()):
            left = sorted(cells - checked, key=lambda cell: (cell[1], cell[0]))
            print(f"  {net}: {len(cells)} windows" + (", not " + verb + ": " + " ".join(f"{c},{r}" for c, r in left)
                                                     if left else ", all " + verb))

    if arguments.json:
        record = {"die_um": die, "drawn_only": arguments.drawn_only, "columns": columns, "rows": rows,
                  "draws": [{"folder": draw["folder"], "seed": draw["seed"], "drc": draw["status"],
                             "layout": draw["layouts"],
                             "windows": {f"window{number}": list(cell)
                                         for number, cell in sorted(draw["windows"].items())}}
                            for draw in draws],
                  "union": sorted(list(cell) for cell in checked),
                  "never_checked": [list(cell) for cell in missing],
                  "shape_windows": sorted(list(cell) for cell in wanted),
                  "shape_windows_never_checked": [list(cell) for cell in wanted_missing]}
        arguments.json.write_text(json.dumps(record, indent=1) + "\n")
        print(f"wrote {arguments.json}")

    if shapes:
        if wanted_missing:
            print(f"FAIL: {len(wanted_missing)} of the {len(wanted)} windows under the shapes never {verb}")
            return 1
        if arguments.drawn_only:
            print(f"DRAWN: every one of the {len(wanted)} windows under the shapes drawn; nothing here was checked")
            return 0
        print(f"PASS: every one of the {len(wanted)} windows under the shapes checked "
              f"({len(missing)} of the die's {total} windows never checked)")
        return 0
    if missing:
        print(f"FAIL: {len(missing)} of {total} windows never {verb}")
        return 1
    if arguments.drawn_only:
        print(f"DRAWN: every one of the {total} windows drawn; nothing here was checked")
        return 0
    print(f"PASS: every one of the {total} windows checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
