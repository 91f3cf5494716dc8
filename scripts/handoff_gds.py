import shutil
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: handoff_gds.py TOP_GDS BANK_GDS OUT_GDS")
top_path, bank_path, out_path = sys.argv[1:]
bank_name = "tag_bank"


def content(layout, cell):
    """Shape count by layer over the cell's hierarchy, and its bounding box."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts, cell.bbox()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


bank = db.Layout()
bank.read(bank_path)
if bank.top_cell().name != bank_name:
    fail(f"{bank_path} has the top cell {bank.top_cell().name}, not {bank_name}")
bank_counts, bank_box = content(bank, bank.top_cell())

top = db.Layout()
top.read(top_path)
cell = top.cell(bank_name)
if cell is None:
    fail(f"{top_path} holds no {bank_name} cell")
placed = sum(1 for _ in cell.each_parent_inst())
if placed != 4:
    fail(f"{bank_name} is placed {placed} times in {top_path}, not 4")

# MERGE
# The flow streams the top with the bank's GDS merged in. Where the bank's
# cell came out empty, the bank's layout is read into the top, and its cells
# replace the top's cells of the same name (the kit's cells are the same in
# both files).
counts, box = content(top, cell)
if not counts:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(bank_path, options)
    cell = top.cell(bank_name)
    counts, box = content(top, cell)
    already_merged = False
    print(f"handoff_gds: {bank_name} was empty in {top_path}; merged {bank_path}")
else:
    print(f"handoff_gds: {bank_name} is already merged in {top_path}")
    already_merged = True

# SAME LAYOUT AS THE BANK
if box != bank_box:
    fail(f"{bank_name} in the top spans {box}, the bank's GDS {bank_box}")
for key in sorted(set(counts) | set(bank_counts)):
    if counts.get(key, 0) != bank_counts.get(key, 0):
        fail(f"{bank_name} in the top has {counts.get(key, 0)} shapes on layer {key[0]}/{key[1]}, "
             f"the bank's GDS {bank_counts.get(key, 0)}")
if already_merged:
    shutil.copyfile(top_path, out_path)
else:
    top.write(out_path)
print(f"handoff_gds: {out_path} written, {bank_name} with {sum(counts.values())} shapes on {len(counts)} layers, "
      f"placed {placed} times")
