# Picture of the ECO's area: release 1.0's cells, the ECO's new cells and the wiring of the routed nets
# Run as: klayout -zz -r scripts/eco_image.py -rd shapes=FILE.txt -rd image=FILE.png

import os

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
top = layout.create_cell("eco")
styles = {
    "old": (1, "#b8b8b8", "#e4e4e4", 0),
    "new": (2, "#c02020", "#f08080", 0),
    "M2": (12, "#2060c0", "#2060c0", 1),
    "M3": (13, "#20a040", "#20a040", 1),
    "M4": (14, "#c08000", "#c08000", 1),
    "M5": (15, "#8040c0", "#8040c0", 1),
    "M6": (16, "#00a0a0", "#00a0a0", 1),
    "M7": (17, "#606060", "#606060", 1),
}
layers = {name: layout.layer(number, 0) for name, (number, *_rest) in styles.items()}
counts = {"old": 0, "new": 0, "wire": 0}
with open(shapes) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "area":
            x0, y0, x1, y1, dbu = (int(value) for value in fields[1:])
            layout.dbu = 1.0 / dbu
            area = db.Box(x0, y0, x1, y1)
        elif fields[0] == "cell":
            top.shapes(layers[fields[1]]).insert(db.Box(*(int(value) for value in fields[2:6])))
            counts[fields[1]] += 1
        elif fields[0] == "wire" and fields[1] in layers:
            top.shapes(layers[fields[1]]).insert(db.Box(*(int(value) for value in fields[2:6])))
            counts["wire"] += 1
        elif fields[0] != "wire":
            raise SystemExit(f"unread line in {shapes}: {line.strip()}")

drawing = image + ".oas"
layout.write(drawing)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(drawing, True)
view.max_hier()
view.clear_layers()
for name, (number, frame, fill, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_box(area.to_dtype(layout.dbu))
width = 1400
height = max(200, round(width * area.height() / area.width()))
view.save_image(image, width, height)
os.remove(drawing)
print(f"wrote {image}: {counts['old']} release 1.0 cells, {counts['new']} new cells, {counts['wire']} wire segments")
