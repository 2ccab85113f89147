# ============================================================================
# stream.py : routed DEF and cell layouts merged into GDS
# ============================================================================

import os
import sys

import pya

def_file   = os.environ["DEF"]
gds_file   = os.environ["GDS"]
top_name   = os.environ["TOP"]
lef_files  = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
cell_gds   = [os.environ["CELL_GDS"], os.environ["SRAM_GDS"]]

# A hardened partition comes with its own abstract and GDS
lef_files += os.environ.get("MACRO_LEFS", "").split()
cell_gds  += os.environ.get("MACRO_GDS", "").split()

# The reader takes relative LEF paths from the DEF's folder
lef_files = [os.path.abspath(path) for path in lef_files]
cell_gds  = [os.path.abspath(path) for path in cell_gds]


# KLayout ends with status 0 on sys.exit with a message, so a failure prints
# its reason and exits with 1.
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Read
# ============================================================================

# The kit's map file puts pin shapes on the drawing and pin datatypes (0 and
# 2) and their names on datatype 25. Macros come from the cell layouts named
# by FOREIGN, never from their LEF abstracts.
options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.map_file              = os.environ["LAYER_MAP"]
config.lef_files             = lef_files
config.read_lef_with_def     = False
config.macro_layout_files    = cell_gds
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_regions       = False
config.produce_placement_blockages = False
config.dbu                   = 0.001

layout = pya.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# ============================================================================
# Checks
# ============================================================================

# Every placed cell must have a layout, or the GDS would pass on a gap
empty = []
for cell_index in top.each_child_cell():
    child = layout.cell(cell_index)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

pin_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 2:
        pin_shapes += top.shapes(layer_index).size()
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 25:
        labels += top.shapes(layer_index).size()

# ============================================================================
# Write
# ============================================================================

# A partition's GDS brings its own copies of the kit's cells, which the
# reader renames with a numbered suffix. Their instances are moved back to
# the kit's cell of the same name and size, so each cell is drawn once.
for cell in list(layout.each_cell()):
    base_name, mark, number = cell.name.rpartition("$")
    base = layout.cell(base_name) if mark and number.isdigit() else None
    if base is None or base.bbox() != cell.bbox():
        continue
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = base.cell_index()
    cell.delete()

for cell in [c for c in layout.each_cell() if c.cell_index() != top.cell_index() and c.parent_cells() == 0]:
    cell.delete()

layout.write(gds_file)
print(f"stream: wrote {gds_file} with {layout.cells()} cells, {pin_shapes} pin shapes and {labels} pin labels at the top")
