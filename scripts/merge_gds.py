# ============================================================================
# merge_gds.py: cluster GDS with the slice layout filled in
# ============================================================================

import sys

import klayout.db as db

top_file, slice_file, out_file = sys.argv[1:4]

# The slice's GDS is read first, and the top's second with its copies of
# cells that already exist skipped: the top's empty sf_slice cell and its
# copies of the standard cells then give way to the slice's own.
layout = db.Layout()
layout.read(slice_file)
holder = layout.cell("sf_slice")
if holder is None or holder.is_empty():
    sys.exit(f"FAIL merge: {slice_file} has no drawn sf_slice cell")

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(top_file, options)
top = layout.cell("sf_cluster")
if top is None:
    sys.exit(f"FAIL merge: {top_file} has no cell sf_cluster")
if [cell.name for cell in layout.top_cells()] != ["sf_cluster"]:
    sys.exit("FAIL merge: top cells " + " ".join(cell.name for cell in layout.top_cells()))

# Only the sensor and the SRAMs, whose layouts come from their own
# suppliers, may stay empty.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name != "droop_sensor"
               and not cell.name.startswith("fakeram"))
if empty:
    sys.exit("FAIL merge: empty cells " + " ".join(empty))

count = sum(1 for inst in top.each_inst() if inst.cell.name == "sf_slice")
if count != 8:
    sys.exit(f"FAIL merge: {count} slice instances, not 8")

layout.write(out_file)
print(f"Merged {slice_file} into {count} slice instances of {top_file}: {out_file}")
