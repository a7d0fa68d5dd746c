# Picture of the placed block: core, cells, scan flops, macros and pins
import os

import klayout.db as db
import klayout.lay as lay

results = os.environ["RESULTS"]
width = int(os.environ.get("IMAGE_WIDTH", "1000"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("reconciler")
styles = {
    "core": (0x000000, 0),
    "cell": (0x9fb7d0, 0),
    "flop": (0x2a6fb0, 0),
    "tap": (0xc8c8c8, 0),
    "macro": (0xb04030, 1),
    "pin": (0x20a040, 0),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}

with open(os.path.join(results, "reports", "placement_boxes.txt")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        shapes = top.shapes(layers[kind])
        if kind == "core":
            shapes.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
        else:
            shapes.insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (color, pattern) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if pattern == 0 else 5
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
target = os.path.join(results, "reports", "placement.png")
view.save_image(target, width, height)
print(f"wrote {target} ({width} x {height})")
