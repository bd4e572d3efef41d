#!/usr/bin/env python3
# Sign-off draw folders for the DRC window test

import json
import sys
from pathlib import Path

import klayout.db as db

WIDTH, HEIGHT = 28.9, 19.3
COLUMNS, ROWS = 3, 2
PITCH_X, PITCH_Y = WIDTH / COLUMNS, HEIGHT / ROWS
NOTE = "the deck ran on {} of the die's {} windows; --seed draws others"


def window_box(column, row):
    return db.DBox(column * PITCH_X, row * PITCH_Y, (column + 1) * PITCH_X, (row + 1) * PITCH_Y)


def write_gds(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("lirone_pri")
    for layer, box in shapes:
        top.shapes(layout.layer(layer, 0)).insert(box)
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))


# Shapes of a clipped window, drawn as the sign-off clip leaves them: the die boundary, an M1 cell
# reaching 3 um past the window, M2 and M3 wires across the die, and V1 vias in the 0.6 um border
def window_shapes(box, vias=None):
    centre = box.center()
    shapes = [
        (235, db.DBox(0, 0, WIDTH, HEIGHT)),
        (19, db.DBox(box.left - 3, centre.y - 0.1, box.right + 3, centre.y + 0.1)),
        (20, db.DBox(0.2, centre.y - 0.009, WIDTH - 0.2, centre.y + 0.009)),
        (30, db.DBox(centre.x - 0.009, 0.2, centre.x + 0.009, HEIGHT - 0.2)),
    ]
    if vias is None:
        grown = box.enlarged(0.55, 0.55)
        vias = [grown.p1, grown.p2, db.DPoint(grown.left, grown.top), db.DPoint(grown.right, grown.bottom)]
    for point in vias:
        shapes.append((21, db.DBox(point.x - 0.018, point.y - 0.018, point.x + 0.018, point.y + 0.018)))
    return shapes


def write_report(folder, status, windows, total=COLUMNS * ROWS, drc=True):
    checks = {}
    if drc:
        checks["drc"] = {"status": status, "notes": [NOTE.format(windows, total)]}
    report = {"name": "lirone_pri", "verdict": "PARTIAL", "checks": checks}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, indent=2) + "\n")


def write_draw(folder, windows, status="pass", noted=None):
    for number, shapes in enumerate(windows):
        write_gds(folder / "drc" / f"window{number}.gds", shapes)
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    (folder / "drc" / "violations.txt").write_text("")
    write_report(folder, status, len(windows) if noted is None else noted)


out = Path(sys.argv[1])

# Write the die as a layout and as a DEF
write_gds(out / "die.gds", [(235, db.DBox(0, 0, WIDTH, HEIGHT))])
(out / "die.def").write_text(
    "VERSION 5.8 ;\nDESIGN lirone_pri ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    f"DIEAREA ( 0 0 ) ( {round(WIDTH * 1000)} {round(HEIGHT * 1000)} ) ;\nEND DESIGN\n")

# Write two good draws, which share window (1,0) and leave (2,0) and (1,1) unread
write_draw(out / "good" / "seed1", [window_shapes(window_box(*place)) for place in [(2, 1), (0, 0), (1, 0)]])
write_draw(out / "good" / "seed2", [window_shapes(window_box(*place)) for place in [(1, 0), (0, 1)]])

# Write a file whose vias span windows (0,0) and (1,0), so that no single window holds them
spread = window_shapes(window_box(0, 0)) + window_shapes(window_box(1, 0))
write_draw(out / "no_window", [window_shapes(window_box(2, 1)), spread])

# Write a file whose M3 wire and vias sit only on the line between windows (0,0) and (1,0)
edge = [(layer, shape) for layer, shape in window_shapes(window_box(0, 0), vias=[]) if layer != 30]
edge.append((30, db.DBox(PITCH_X - 0.009, 0.2, PITCH_X + 0.009, HEIGHT - 0.2)))
for offset in (-3, 0, 3):
    edge.append((21, db.DBox(PITCH_X - 0.1, PITCH_Y / 2 + offset, PITCH_X + 0.1, PITCH_Y / 2 + offset + 0.036)))
write_draw(out / "ambiguous", [edge])

# Write a draw that holds one window twice
write_draw(out / "same_window", [window_shapes(window_box(1, 1)), window_shapes(window_box(1, 1))])

# Write a draw whose report counts one window more than drc/ holds
write_draw(out / "note_count", [window_shapes(window_box(0, 0)), window_shapes(window_box(1, 1))], noted=3)

# Write a draw whose drc check failed
write_draw(out / "drc_failed", [window_shapes(window_box(0, 0))], status="fail")

# Write a folder with a report but no drc/
write_report(out / "no_drc", "pass", 1)

# Write a report without a drc check
write_draw(out / "no_drc_check", [window_shapes(window_box(0, 0))])
write_report(out / "no_drc_check", "pass", 1, drc=False)

# Write a draw without its report
write_draw(out / "no_report", [window_shapes(window_box(0, 0))])
(out / "no_report" / "report.json").unlink()

# Write a drc/ without window files
write_draw(out / "no_window_files", [], noted=1)

# Write a window file that is not GDS
write_draw(out / "unreadable", [window_shapes(window_box(0, 0))])
(out / "unreadable" / "drc" / "window0.gds").write_bytes(b"not a GDS stream\n")

print(f"wrote the cases in {out}")
