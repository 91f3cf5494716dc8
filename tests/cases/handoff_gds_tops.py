import glob
import sys

import klayout.db as db

if len(sys.argv) != 6:
    sys.exit("usage: handoff_gds_tops.py BANK_GDS KIT_GDS_DIR EMPTY_TOP STREAMED_TOP STALE_TOP")
bank_path, kit_dir, empty_path, streamed_path, stale_path = sys.argv[1:]

bank = db.Layout()
bank.read(bank_path)
width = bank.top_cell().bbox().width()
height = bank.top_cell().bbox().height()

# STAND-IN TOPS
# Each places tag_bank four times. The first leaves the bank's cell empty.
# The second reads the kit's GDS and then the bank's over it, as the flow's
# stream does. The third holds a single box in the bank's cell.
for path, kind in ((empty_path, "empty"), (streamed_path, "streamed"), (stale_path, "stale")):
    top = db.Layout()
    top.dbu = bank.dbu
    slice_cell = top.create_cell("llc_stack_slice")
    bank_cell = top.create_cell("tag_bank")
    for column in range(2):
        for row in range(2):
            slice_cell.insert(db.CellInstArray(bank_cell.cell_index(), db.Trans(column * 2 * width, row * 2 * height)))
    if kind == "stale":
        bank_cell.shapes(top.layer(19, 0)).insert(db.Box(0, 0, width, height))
    if kind == "streamed":
        for kit in sorted(glob.glob(f"{kit_dir}/asap7sc7p5t_28_*.gds")):
            top.read(kit)
        top.read(bank_path)
        streamed = db.Layout()
        streamed.dbu = top.dbu
        streamed.create_cell("llc_stack_slice").copy_tree(top.cell("llc_stack_slice"))
        top = streamed
    top.write(path)
    print(f"handoff_gds_tops: {path} written ({kind})")
