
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

# CELL LAYOUTS
# The cells come in with their LEF abstracts. These are emptied, and the
# library's own layouts of the same names take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    raise RuntimeError(f"no layout for {len(empty)} cells, first {empty[:5]}")

# PINS AS METAL
# Each port shape is also drawn on its metal's drawing layer, so that a wire
# of the next level up that stops on the pin joins this block's metal.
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
