# Usage: $PYTHON_EXE scripts/handoff_gds.py GDS X0 Y0, with the keep-out's south-west corner in um. It runs the
# check's GDS step and prints its lines for scripts/handoff_check.tcl.
import sys

import klayout.db as db

gds = sys.argv[1]
keepout_x = float(sys.argv[2])
keepout_y = float(sys.argv[3])
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
if top.name != "bigfork_ipf":
    print(f"gds: FAIL the top cell is {top.name}, not bigfork_ipf")
    sys.exit(1)
die = top.dbbox()

# KEEP-OUT
# The die area outline (DIEAREA, 235/0) covers the whole die and is the one shape allowed to cross the
# keep-out. Shapes that only touch its edge are not counted.
region = db.DBox(keepout_x, keepout_y, die.right, die.top).to_itype(layout.dbu).enlarged(-1, -1)
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == (235, 0):
        continue
    shapes = top.begin_shapes_rec_overlapping(index, region)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found.append(f"{count} on {info.layer}/{info.datatype}")
if found:
    print(f"gds: FAIL shapes in the keep-out: {', '.join(found)}")
    sys.exit(1)
print(f"gds: top cell {top.name}, {die.width():.3f} x {die.height():.3f} um, "
      f"nothing in the keep-out but the die area outline")
print("gds: done")
