# Usage: $PYTHON_EXE tests/cases/handoff_gds_wired.py GDS OUT_GDS
# Writes a copy of the GDS with an M5 wire across the middle of the northeast keep-out.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.dbbox()
m5 = layout.layer(50, 0)
top.shapes(m5).insert(db.DBox(die.right - 25.0, die.top - 16.0, die.right - 5.0, die.top - 15.5))
layout.write(sys.argv[2])
