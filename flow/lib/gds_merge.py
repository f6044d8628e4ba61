# GDS merge of a routed level

import os
import re
import sys

import klayout.db as db


def fail(message):
    """Stop with the message and a failing status, which a message alone does not give here."""
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


design = os.environ["FLOW_GDS_DESIGN"]
def_path = os.environ["FLOW_GDS_DEF"]
lefs = os.environ["FLOW_GDS_LEFS"].split()
cell_gds = os.environ["FLOW_GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("FLOW_GDS_ALLOW_EMPTY", "^$"))
out_path = os.environ["FLOW_GDS_OUT"]

# Read the DEF with the platform's layer map. The LEF paths are given whole,
# because the technology file's own path counts from the DEF's folder and a
# wrong one loses the vias with only a warning.
print(f"gds: reading {def_path}")
technology = db.Technology()
technology.load(os.environ["FLOW_GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: the DEF holds no cell {design}")

# Empty the cells that the DEF drew from their LEF, so that the cell layouts
# take their place. Vias keep the geometry that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# Keep the top and what it instantiates
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# Fail on a cell without a layout, unless it may be empty
empty = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        if allow_empty.search(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            empty.append(cell.name)
if empty:
    fail(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

merged.write(out_path)
print(f"gds: wrote {out_path} with {merged.cells()} cells")
