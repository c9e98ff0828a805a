import fnmatch
import os
import sys

import pya

# inputs, given with klayout -rd
tech_file = lyt
def_file = layout_def
out_file = gds
# the reader takes a relative LEF path from the DEF's folder, so a block's
# LEF under the build folder would be missed and its copies placed as empty
# cells without their size, mirrored ones off their places
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = cell_gds.split()
black_boxes = empty.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2

# the layout from the DEF, every cell still empty
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# a later file replaces a cell of the same name, so a hardened block's GDS,
# which carries its own copies of the kit's cells, may follow the kit's files
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in gds_files:
    layout.read(name, cell_options)

# cells of the files that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell_index, -1)

# every instantiated cell needs a layout, but for the black boxes
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
            missing.append(cell.name)
        cell.clear_insts()
        cell.ghost_cell = False
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("gds: %s, %d cells, top %s" % (out_file, layout.cells(), top.name))
