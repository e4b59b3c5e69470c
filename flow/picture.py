import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]

# SHAPES
layout = db.Layout()
top = layout.create_cell("bigfork_ipf")
styles = {
    "die": (0x808080, 0x808080, 0),
    "macro": (0x4060d0, 0x203070, 0),
    "blockage": (0xe03030, 0xe03030, 5),
    "tap": (0x606060, 0x606060, 0),
    "logic": (0x40a040, 0x40a040, 0),
    "buffer": (0xc0c040, 0xc0c040, 0),
    "flop": (0xd07030, 0xd07030, 0),
    "clock_gate": (0xff00ff, 0xff00ff, 0),
    "pin": (0xffffff, 0xffffff, 0),
}
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
with open(build + "/picture_shapes.txt") as shapes:
    layout.dbu = 1.0 / int(shapes.readline().split()[1])
    for line in shapes:
        kind, *box = line.split()
        x0, y0, x1, y1 = map(int, box)
        if kind == "die":
            # The die is drawn as its four edges, so it hides nothing.
            width = int(0.2 / layout.dbu)
            edges = (db.Box(x0, y0, x1, y0 + width), db.Box(x0, y1 - width, x1, y1),
                     db.Box(x0, y0, x0 + width, y1), db.Box(x1 - width, y0, x1, y1))
            for edge in edges:
                top.shapes(layers[kind]).insert(edge)
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# PICTURE
# Macros in blue, the keep-out in red, flops in orange, other logic in green, buffers in yellow, pins in white.
view = lay.LayoutView()
view.show_layout(layout, False)
for kind, (frame, fill, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 2 if kind == "pin" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = 1200
width = int(height * box.width() / box.height())
view.save_image(build + "/placed.png", width, height)
print(f"picture: {build}/placed.png, {width} x {height} pixels", file=sys.stderr)
