# Run as: $PYTHON_EXE scripts/check_spacing.py GDS TOP HIGHEST_METAL [THREADS]
import sys

import klayout.db as db

# The kit's smallest metal spacing, whatever the edge lengths, in nm
RULES = [
    ("M1", 19, 18),
    ("M2", 20, 18),
    ("M3", 30, 18),
    ("M4", 40, 24),
    ("M5", 50, 24),
    ("M6", 60, 32),
    ("M7", 70, 32),
]
SHOWN = 5

faults = 0


def fault(message):
    global faults
    faults += 1
    print(f"FAIL {message}")


if len(sys.argv) not in (4, 5):
    sys.exit("usage: check_spacing.py GDS TOP HIGHEST_METAL [THREADS]")
gds, top_name, highest = sys.argv[1], sys.argv[2], sys.argv[3]
threads = int(sys.argv[4]) if len(sys.argv) == 5 else 4
names = [name for name, number, space in RULES]
if highest not in names:
    sys.exit(f"check_spacing: {highest} is not one of {' '.join(names)}")
rules = RULES[: names.index(highest) + 1]

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"check_spacing: {gds} has no cell {top_name}")

# Whole die, flat, so that no gap between a cell and the routing is lost
store = db.DeepShapeStore()
store.threads = threads
dbu = layout.dbu
for name, number, space in rules:
    index = layout.find_layer(number, 0)
    if index is None:
        fault(f"{name} ({number}/0) is missing from {gds}")
        continue
    region = db.Region(top.begin_shapes_rec(index), store)
    if region.is_empty():
        fault(f"{name} ({number}/0) has no shapes in {top_name}")
        continue
    pairs = region.space_check(round(space * 1e-3 / dbu), False, db.Region.Euclidian)
    count = pairs.count()
    print(f"{name}: {region.count()} polygons, {count} gaps under {space} nm")
    if count == 0:
        continue
    places = []
    for pair in pairs.each():
        if len(places) == SHOWN:
            break
        centre = pair.bbox().center()
        places.append(f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")
    fault(f"{name}: {count} gaps under {space} nm, at {'; '.join(places)} um")

print(f"check_spacing {top_name}: {faults} faults")
sys.exit(1 if faults else 0)
