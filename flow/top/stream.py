# Run as: klayout -zz -r stream.py -rd design=NAME -rd def_file=DEF -rd gds_file=GDS -rd tech_file=LYT
#             -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd block_gds="GDS ..." -rd empty="PATTERN"
import re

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
# ones that it holds. The blocks come first, and a via of a block's own that
# shares its name with one of this design's is renamed, since the two can
# differ. The library's files then fill the cells that are still empty and
# leave the others alone, so that no cell gets a second copy of its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in block_gds.split():
    layout.read(path, block_options)
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds.split():
    layout.read(path, library_options)

# Macros that the kit ships without a layout stay empty.
allowed = re.compile(empty)
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and not allowed.fullmatch(name))
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, first {missing[:5]}")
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
# No time stamps, so the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
