# Run as: $PYTHON_EXE tests/cases/spacing_faults.py GDS
import sys

import klayout.db as db

# Each metal gets two long wires at its own spacing, which pass. M2 and M3
# also get two wires end to end, 10 nm apart. Each has long sides and short
# ends, which the kit deck's M2.S.1 to M2.S.4-5 (and M3's) all leave out.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spacing_faults")
for number, space in ((19, 18), (20, 18), (30, 18), (40, 24), (50, 24), (60, 32), (70, 32)):
    layer = layout.layer(number, 0)
    top.shapes(layer).insert(db.Box(0, 0, 1000, 32))
    top.shapes(layer).insert(db.Box(0, 32 + space, 1000, 64 + space))
for number, x in ((20, 2000), (30, 3000)):
    layer = layout.layer(number, 0)
    top.shapes(layer).insert(db.Box(x, 0, x + 500, 18))
    top.shapes(layer).insert(db.Box(x + 510, 0, x + 1010, 18))
layout.write(sys.argv[1])
