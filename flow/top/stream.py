# Run as: klayout -zz -r stream.py -rd design=NAME -rd def_file=DEF -rd gds_file=GDS -rd tech_file=LYT
#             -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd block_gds="GDS ..." -rd empty="PATTERN"
import re
import sys

import pya

# LAYOUT FROM THE DEF
# The technology file gives the layer map. Its LEF paths are relative, so the
# LEF files are named here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL AND BLOCK LAYOUTS
# Every cell but the vias comes in as its LEF abstract. The abstracts are
# emptied and marked as ghost cells, so that each file read below fills the
# ones that it holds and leaves filled cells alone. The blocks come first: a
# block's file also holds the library cells that it uses, and a second copy
# of their shapes must not be added to them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

shapes_before = {cell.name: cell.bbox() for cell in layout.each_cell() if not cell.ghost_cell}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds.split() + cell_gds.split():
    layout.read(path, merge)

# A via that a block's file and this design both define must be the same via,
# since the block's wires now use this design's copy.
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name in shapes_before and cell.name != design:
            theirs = cell.bbox().transformed(pya.CplxTrans(block.dbu / layout.dbu))
            if theirs != shapes_before[cell.name]:
                sys.exit(f"{path} defines {cell.name} other than this design does")

# Macros that the kit ships without a layout stay empty.
allowed = re.compile(empty)
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and not allowed.fullmatch(name))
if missing:
    sys.exit(f"no layout for {len(missing)} cells, first {missing[:5]}")
for cell in layout.each_cell():
    cell.ghost_cell = False

# PINS AS METAL
# Each port shape is also drawn on its metal's drawing layer, so that the
# next level's wire that stops on the pin joins this design's metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# Cells that no instance uses are left out of the file.
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(gds_file)
