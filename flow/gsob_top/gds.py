# Slice layouts in the top GDS

import os
import re
import sys

import klayout.db as db


def fail(message):
    """Stop with the message and a failing status, which a message alone does not give here."""
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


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
    fail(f"gds: database units differ, {layout.dbu} against {block_layout.dbu}")

holder = layout.cell(block_name)
source = block_layout.cell(block_name)
if holder is None or source is None:
    fail(f"gds: both layouts must hold the cell {block_name}")
if not holder.is_empty():
    fail(f"gds: {block_name} in {top_path} is not empty")

# Give each cell under the block a cell of the top: a cell of the kit that the
# top already draws alike is shared, and every other cell is copied, renamed
# where the top uses its name for other content, so that vias drawn for one
# level never take the place of the other's.
names = {cell.name: cell for cell in layout.each_cell()}
layers = db.LayerMapping()
layers.create_full(layout, block_layout)
targets = {source.cell_index(): holder.cell_index()}
copies = []
shared = 0
renamed = 0
for index in source.called_cells():
    cell = block_layout.cell(index)
    twin = names.get(cell.name)
    if twin is not None and signature(twin) == signature(cell):
        targets[index] = twin.cell_index()
        shared += 1
        continue
    name = cell.name
    if twin is not None:
        name = f"{block_name}_{cell.name}"
        renamed += 1
    copy = layout.create_cell(name)
    targets[index] = copy.cell_index()
    copies.append(index)
print(f"gds: {shared} cells of {block_name} shared with the top, {len(copies)} copied, "
      f"{renamed} of them renamed")

# Copy the shapes and instances of the block and of each copied cell
for index in [source.cell_index()] + copies:
    cell = block_layout.cell(index)
    target = layout.cell(targets[index])
    for source_layer, target_layer in layers.table().items():
        target.shapes(target_layer).insert(cell.shapes(source_layer))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = targets[instance.cell_index]
        target.insert(array)

# The copy must hold as many shapes of each layer as the block, counted
# through its hierarchy
def flat_counts(cell, memo):
    """Shapes of each layer in a cell and every instance below it."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    cell_layout = cell.layout()
    counts = {}
    for index in cell_layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = cell_layout.get_info(index)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + size
    for instance in cell.each_inst():
        below = flat_counts(cell_layout.cell(instance.cell_index), memo)
        for key, size in below.items():
            counts[key] = counts.get(key, 0) + size * instance.cell_inst.size()
    memo[cell.cell_index()] = counts
    return counts


wanted = flat_counts(source, {})
found = flat_counts(holder, {})
if wanted != found:
    differ = sorted(key for key in set(wanted) | set(found) if wanted.get(key) != found.get(key))
    fail(f"gds: the copy of {block_name} differs from its layout on layers "
         + ", ".join(f"{key} ({found.get(key, 0)} shapes for {wanted.get(key, 0)})" for key in differ[:6]))
print(f"gds: the copy of {block_name} holds the same shapes on {len(wanted)} layers")

# Fail on a cell without a layout, unless it may be empty
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not allow_empty.search(layout.cell(index).name)})
if empty:
    fail(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

layout.write(out_path)
print(f"gds: wrote {out_path} with {layout.cells()} cells")
