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


def remove_repeats(layout, keep):
    """Erases every shape that repeats another of its cell and layer, in every
    cell but those named in keep. Returns the number erased and of cells."""
    erased = 0
    cells = 0
    for cell in layout.each_cell():
        if cell.name in keep:
            continue
        before = erased
        for index in layout.layer_indexes():
            seen = set()
            repeats = []
            for shape in cell.shapes(index).each():
                key = str(shape)
                if key in seen:
                    repeats.append(shape)
                else:
                    seen.add(key)
            for shape in repeats:
                cell.shapes(index).erase(shape)
            erased += len(repeats)
        cells += erased > before
    return erased, cells


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


bank = db.Layout()
bank.read(bank_path)
if bank.top_cell().name != bank_name:
    fail(f"{bank_path} has the top cell {bank.top_cell().name}, not {bank_name}")
remove_repeats(bank, {bank_name})
bank_counts, bank_box = content(bank, bank.top_cell())

top = db.Layout()
top.read(top_path)
if len(top.top_cells()) != 1:
    fail(f"{top_path} has {len(top.top_cells())} top cells, not one")
design_name = top.top_cell().name
cell = top.cell(bank_name)
if cell is None:
    fail(f"{top_path} holds no {bank_name} cell")
placed = sum(1 for _ in cell.each_parent_inst())
if placed != 4:
    fail(f"{bank_name} is placed {placed} times in {top_path}, not 4")

# MERGE
# Where the bank's cell came out empty, the bank's layout is read into the
# top, and its cells replace the top's cells of the same name.
counts, box = content(top, cell)
if not counts:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(bank_path, options)
    cell = top.cell(bank_name)
    print(f"handoff_gds: {bank_name} was empty in {top_path}; merged {bank_path}")
else:
    print(f"handoff_gds: {bank_name} is already merged in {top_path}")

# REPEATED SHAPES
# The flow streams the top by reading the bank's GDS over the kit's, and
# KLayout adds the shapes of a cell read twice, so every kit cell that both
# levels use holds its shapes twice. Only exact repeats are erased, which
# leaves the drawn layout as it is.
erased, cells = remove_repeats(top, {design_name, bank_name})
print(f"handoff_gds: {erased} repeated shapes erased from {cells} cells")

# SAME LAYOUT AS THE BANK
counts, box = content(top, cell)
if box != bank_box:
    fail(f"{bank_name} in the top spans {box}, the bank's GDS {bank_box}")
for key in sorted(set(counts) | set(bank_counts)):
    if counts.get(key, 0) != bank_counts.get(key, 0):
        fail(f"{bank_name} in the top has {counts.get(key, 0)} shapes on layer {key[0]}/{key[1]}, "
             f"the bank's GDS {bank_counts.get(key, 0)}")
top.write(out_path)
print(f"handoff_gds: {out_path} written, {bank_name} with {sum(counts.values())} shapes on {len(counts)} layers, "
      f"placed {placed} times")
