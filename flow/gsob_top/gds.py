# Slice layouts in the top GDS

import os
import re
import sys

import klayout.db as db

top_path = os.environ["FLOW_GDS_TOP"]
block_path = os.environ["FLOW_GDS_BLOCK"]
block_name = os.environ["FLOW_GDS_BLOCK_CELL"]
allow_empty = re.compile(os.environ.get("FLOW_GDS_ALLOW_EMPTY", "^$"))
out_path = os.environ["FLOW_GDS_OUT"]


def signature(cell):
    """Outline, shape count of each layer and instance count of a cell."""
    layout = cell.layout()
    counts = sorted((str(layout.get_info(index)), cell.shapes(index).size())
                    for index in layout.layer_indexes() if cell.shapes(index).size())
    return (str(cell.bbox()), tuple(counts), cell.child_instances())


# Read both layouts
print(f"gds: reading {top_path}")
layout = db.Layout()
layout.read(top_path)
print(f"gds: reading {block_path}")
block_layout = db.Layout()
block_layout.read(block_path)
if abs(layout.dbu - block_layout.dbu) > 1e-12:
    sys.exit(f"gds: database units differ, {layout.dbu} against {block_layout.dbu}")

holder = layout.cell(block_name)
source = block_layout.cell(block_name)
if holder is None or source is None:
    sys.exit(f"gds: both layouts must hold the cell {block_name}")
if not holder.is_empty():
    sys.exit(f"gds: {block_name} in {top_path} is not empty")

# Rename the block's cells that share a name but not the content with a cell
# of the top, so that vias drawn for one level never take the place of the
# other's. Cells of the kit keep their names and are shared.
names = {cell.name: cell for cell in layout.each_cell()}
renamed = 0
for index in source.called_cells():
    cell = block_layout.cell(index)
    twin = names.get(cell.name)
    if twin is not None and signature(twin) != signature(cell):
        cell.name = f"{block_name}_{cell.name}"
        renamed += 1
print(f"gds: renamed {renamed} cells of {block_name} whose names the top uses otherwise")

# Copy the block's layout into the empty cell that the top places
mapping = db.CellMapping()
mapping.from_names_full(holder, source)
holder.copy_tree_shapes(source, mapping)

# Fail on a cell without a layout, unless it may be empty
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not allow_empty.search(layout.cell(index).name)})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

layout.write(out_path)
print(f"gds: wrote {out_path} with {layout.cells()} cells")
