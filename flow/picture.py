import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
stage = sys.argv[1]
output = sys.argv[2]

# READ SHAPES
boxes = defaultdict(list)
names = defaultdict(list)
with open(f"{build}/picture_{stage}.txt") as shapes:
    dbu = 1.0 / int(shapes.readline().split()[1])
    for line in shapes:
        kind, *fields = line.split()
        box = db.Box(*map(int, fields[:4]))
        boxes[kind].append(box)
        names[kind].append(fields[4] if len(fields) > 4 else "")
die = boxes["die"][0]
if not boxes["cell"] or not boxes["macro"] or not boxes["pin"]:
    sys.exit(f"picture: no cells, macros or pins in picture_{stage}.txt")

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("bigfork_ipf")
styles = {}


def layer(name, frame, fill, pattern=0, width=1):
    styles[name] = (frame, fill, pattern, width)
    return top.shapes(layout.layer(len(styles), 0, name))


labels = []


def label(text, point, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
    shape = db.Text(text, db.Trans(point))
    shape.halign = halign
    shape.valign = valign
    labels.append(shape)


# CELL DENSITY
# Cell area over bins of eight rows, in four shades.
step = int(2.16 / dbu)
area = defaultdict(int)
for box in boxes["cell"]:
    centre = box.center()
    area[(centre.x // step, centre.y // step)] += box.area()
shades = [(0.05, 0xe4efdc), (0.3, 0xc5dfb5), (0.55, 0x9ccb85), (0.8, 0x6fae57)]
density = [layer(f"density {limit}", colour, colour) for limit, colour in shades]
for (column, row), used in area.items():
    fraction = used / step**2
    level = sum(fraction >= limit for limit, colour in shades) - 1
    if level >= 0:
        density[level].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))

# CLOCK TREE
# Only the trunk is drawn, since the leaf nets to the registers would cover the band.
clock = layer("clock", 0xd03010, 0xd03010)
for box in boxes["trunk"]:
    clock.insert(box)

# MACROS
# Table macros are grouped by bank and record macros by their own cluster, each group outlined and labelled.
table = layer("table macro", 0x2c4a86, 0x5f82c4)
record = layer("record macro", 0x5a2f7a, 0x9a72bf)
groups = defaultdict(db.Box)
for box, name in zip(boxes["macro"], names["macro"]):
    bank = re.search(r"u_bank_(\d+)", name)
    group = f"bank {bank.group(1)}" if bank else "records"
    (table if bank else record).insert(box)
    groups[group] += box
outline = layer("group", 0x101010, 0x101010, 1, 2)
for group, box in groups.items():
    outline.insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1], 0))
    inset = int(8 / dbu)
    label(group, db.Point(box.center().x, box.top - inset if box.center().y > die.center().y else box.bottom + inset))

# KEEP-OUT
keepout = layer("keep-out", 0xc02020, 0xc02020, 5)
for box in boxes["keepout"]:
    keepout.insert(box)
    label("keep-out", box.center())

# PINS
# Each pin is drawn as a tick outward from its edge, so that pins of one micron or less can be seen. Each port
# group is named beside its ticks.
ticks = layer("pin", 0x000000, 0x000000)
tick = int(3.0 / dbu)
ports = defaultdict(list)
for box, name in zip(boxes["pin"], names["pin"]):
    centre = box.center()
    side = min((centre.x - die.left, "west"), (die.right - centre.x, "east"),
               (centre.y - die.bottom, "south"), (die.top - centre.y, "north"))[1]
    if side == "west":
        ticks.insert(db.Box(die.left - tick, centre.y, die.left, centre.y))
    elif side == "east":
        ticks.insert(db.Box(die.right, centre.y, die.right + tick, centre.y))
    elif side == "south":
        ticks.insert(db.Box(centre.x, die.bottom - tick, centre.x, die.bottom))
    else:
        ticks.insert(db.Box(centre.x, die.top, centre.x, die.top + tick))
    ports[(side, name.split("_")[0])].append((name, centre))
# Each name is anchored at the outer end of its group's middle tick, where the origin mark of the text is hidden.
for (side, prefix), pins in ports.items():
    group = pins[0][0] if len(pins) == 1 else prefix + "_*"
    middle = sorted(point.y if side in ("west", "east") else point.x for name, point in pins)[len(pins) // 2]
    if side == "west":
        label(group, db.Point(die.left - tick, middle), db.HAlign.HAlignRight)
    elif side == "east":
        label(group, db.Point(die.right + tick, middle), db.HAlign.HAlignLeft)
    elif side == "south":
        label(group, db.Point(middle, die.bottom - tick), valign=db.VAlign.VAlignTop)
    else:
        label(group, db.Point(middle, die.top + tick), valign=db.VAlign.VAlignBottom)

# DIE
edge = layer("die", 0x404040, 0x404040, 1)
edge.insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1], 0))

# LABELS
# Names go on a layer of their own, drawn last. Its line width of zero leaves out the origin mark of most texts.
texts = layer("label", 0x000000, 0x000000, 0, 0)
for shape in labels:
    texts.insert(shape)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
for index, (frame, fill, pattern, width) in enumerate(styles.values(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = die.enlarged(int(22 / dbu), int(10 / dbu))
height = 640
width = round(height * frame.width() / frame.height())
view.save_image_with_options(output, width, height, 0, 3, 0, db.DBox.new(frame.to_dtype(dbu)), False)
print(f"picture: {output}, {width} x {height} pixels", file=sys.stderr)
