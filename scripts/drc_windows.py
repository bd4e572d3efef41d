#!/usr/bin/env python3
# DRC windows read by sign-off draws

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# ASAP7 GDS layers of M2 to M9 and V1 to V8
ROUTING_LAYERS = "20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90"
NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")


class DrawError(Exception):
    pass


def layer_set(text):
    try:
        return {int(layer) for layer in text.split(",")}
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a list of layer numbers: {text}")


def die_from_gds(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DrawError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{path} has {len(tops)} top cells, expected one")
    box = tops[0].dbbox()
    return box.left, box.bottom, box.right, box.top


def die_from_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise DrawError(f"{path} gives no UNITS or no rectangular DIEAREA")
    return tuple(int(value) / int(units.group(1)) for value in area.groups())


def die_from_settings(path):
    text = Path(path).read_text()
    width = re.search(r"^set die_width\s+([\d.]+)", text, re.M)
    height = re.search(r"^set die_height\s+([\d.]+)", text, re.M)
    if not width or not height:
        raise DrawError(f"{path} sets no die_width or die_height")
    return 0.0, 0.0, float(width.group(1)), float(height.group(1))


# The sign-off windows divide the die evenly (9.962 x 9.630 um for this block), so a 10 um grid
# from the origin would give the wrong boxes.
class Grid:
    def __init__(self, die, window, margin):
        self.x0, self.y0, x1, y1 = die
        self.width = x1 - self.x0
        self.height = y1 - self.y0
        if self.width <= 0 or self.height <= 0:
            raise DrawError(f"empty die {die}")
        self.columns = math.ceil(round(self.width / window, 6))
        self.rows = math.ceil(round(self.height / window, 6))
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows
        self.margin = margin
        if not 0 <= margin < min(self.pitch_x, self.pitch_y) / 2:
            raise DrawError(f"margin {margin} um must be under half a window")

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, column, row):
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def candidates(self, start, pitch, count, lowest_high, highest_low):
        return [index for index in range(count)
                if start + index * pitch - self.margin <= lowest_high
                and start + (index + 1) * pitch + self.margin >= highest_low]

    # A window file belongs to every window whose box, grown by the margin, touches each of its
    # routing shapes. The caller fails on none or on more than one.
    def locate(self, bounds):
        lowest_right, highest_left, lowest_top, highest_bottom = bounds
        columns = self.candidates(self.x0, self.pitch_x, self.columns, lowest_right, highest_left)
        rows = self.candidates(self.y0, self.pitch_y, self.rows, lowest_top, highest_bottom)
        return [(column, row) for column in columns for row in rows]


# Place a window by its routing shapes alone. The clip keeps every routing shape that touches the
# window grown by 0.6 um, but keeps whole cells, M1 included, well beyond it.
def routing_bounds(path, layers):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DrawError(f"cannot read {path.name}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{path.name} has {len(tops)} top cells, expected one")

    # Find the lowest right and top edges and the highest left and bottom edges
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in layers:
            continue
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            lowest_right = min(lowest_right, box.right)
            highest_left = max(highest_left, box.left)
            lowest_top = min(lowest_top, box.top)
            highest_bottom = max(highest_bottom, box.bottom)
            shapes += 1
            iterator.next()
    if not shapes:
        raise DrawError(f"{path.name} holds no shape on the routing layers")
    unit = layout.dbu
    return lowest_right * unit, highest_left * unit, lowest_top * unit, highest_bottom * unit


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise DrawError("no report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise DrawError(f"report.json does not parse: {error}")
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise DrawError("report.json has no drc check")
    status = check.get("status")
    notes = [note for note in check.get("notes", []) if NOTE.search(note)]
    if len(notes) != 1:
        raise DrawError(f"report.json has {len(notes)} notes on the windows, expected one")
    return status, notes[0]


def read_draw(folder, grid, layers):
    if not (folder / "drc").is_dir():
        raise DrawError("no drc/ folder")

    # Check the sign-off report first
    status, note = read_report(folder)
    print(f"  drc check: {status}")
    print(f"  note: {note}")
    if status != "pass":
        raise DrawError(f"drc check status is {status}, not pass")
    noted_windows, noted_total = (int(value) for value in NOTE.search(note).groups())
    if noted_total != grid.count:
        raise DrawError(f"the note gives the die {noted_total} windows, the grid "
                        f"{grid.columns} x {grid.rows} has {grid.count}")

    # Map every window file to its window
    files = sorted((int(match.group(1)), path) for path in (folder / "drc").iterdir()
                   if (match := WINDOW_FILE.match(path.name)))
    if not files:
        raise DrawError("drc/ holds no window*.gds")
    if len(files) != noted_windows:
        raise DrawError(f"the note gives {noted_windows} windows, drc/ holds {len(files)} window files")
    windows = {}
    for _number, path in files:
        found = grid.locate(routing_bounds(path, layers))
        if not found:
            raise DrawError(f"{path.name} maps to no window")
        if len(found) > 1:
            listed = " ".join(f"({column},{row})" for column, row in found)
            raise DrawError(f"{path.name} maps to {len(found)} windows: {listed}")
        if found[0] in windows:
            column, row = found[0]
            raise DrawError(f"{path.name} and {windows[found[0]]} both map to ({column},{row})")
        windows[found[0]] = path.name
    return sorted(windows)


def main():
    parser = argparse.ArgumentParser(
        description="List the DRC windows that sign-off draws read, and the die's windows that none read.")
    parser.add_argument("draws", nargs="+", type=Path, help="sign-off output folders")
    die = parser.add_mutually_exclusive_group()
    die.add_argument("--gds", type=Path, help="final layout, whose top cell gives the die")
    die.add_argument("--def", dest="def_file", type=Path, help="DEF whose DIEAREA gives the die")
    die.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um (10)")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="how far a window's routing shapes may reach past it, in um (1.0)")
    parser.add_argument("--layers", type=layer_set, default=layer_set(ROUTING_LAYERS),
                        help="GDS layers whose shapes place a window (ASAP7 M2 to M9 and V1 to V8)")
    parser.add_argument("--csv", type=Path, help="write draw, column and row of every window read")
    parser.add_argument("--require-all", action="store_true", help="fail when any window is unread")
    args = parser.parse_args()

    try:
        # Take the die and cut it into windows
        if args.gds:
            die, source = die_from_gds(args.gds), args.gds
        elif args.def_file:
            die, source = die_from_def(args.def_file), args.def_file
        elif args.die:
            die, source = (0.0, 0.0, *args.die), "--die"
        else:
            source = Path(__file__).resolve().parent.parent / "flow" / "common.tcl"
            die = die_from_settings(source)
        grid = Grid(die, args.window, args.margin)
        print(f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um from {source}: "
              f"{grid.columns} x {grid.rows} = {grid.count} windows of "
              f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

        # Read every draw
        read = {}
        for folder in args.draws:
            print(f"{folder}:")
            try:
                read[folder] = read_draw(folder, grid, args.layers)
            except DrawError as error:
                raise DrawError(f"{folder}: {error}")
            listed = " ".join(f"({column},{row})" for column, row in read[folder])
            print(f"  {len(read[folder])} windows: {listed}")
    except (DrawError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Sum up the draws
    union = set().union(*read.values())
    draws = f"{len(read)} draw" + ("s" if len(read) > 1 else "")
    print(f"union of {draws}: {len(union)} of {grid.count} windows")
    unread = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
              if (column, row) not in union]
    for column, row in unread:
        x0, y0, x1, y1 = grid.box(column, row)
        print(f"  unread ({column},{row}) x {x0:.3f}..{x1:.3f} y {y0:.3f}..{y1:.3f} um")
    print(f"unread windows: {len(unread)}")

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            table = csv.writer(stream)
            table.writerow(["draw", "column", "row"])
            for folder, windows in read.items():
                table.writerows([folder, column, row] for column, row in windows)
        print(f"wrote {args.csv}")

    if args.require_all and unread:
        print(f"error: {len(unread)} windows unread", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
