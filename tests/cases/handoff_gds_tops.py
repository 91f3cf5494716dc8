import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: handoff_gds_tops.py BANK_GDS EMPTY_TOP STALE_TOP")
bank_path, empty_path, stale_path = sys.argv[1:]

bank = db.Layout()
bank.read(bank_path)
width = bank.top_cell().bbox().width()
height = bank.top_cell().bbox().height()

# One top with an empty bank cell, and one whose bank cell holds a single box.
for path, stale in ((empty_path, False), (stale_path, True)):
    top = db.Layout()
    top.dbu = bank.dbu
    slice_cell = top.create_cell("llc_stack_slice")
    bank_cell = top.create_cell("tag_bank")
    if stale:
        bank_cell.shapes(top.layer(19, 0)).insert(db.Box(0, 0, width, height))
    for column in range(2):
        for row in range(2):
            slice_cell.insert(db.CellInstArray(bank_cell.cell_index(), db.Trans(column * 2 * width, row * 2 * height)))
    top.write(path)
    print(f"handoff_gds_tops: {path} written")
