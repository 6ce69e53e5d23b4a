import pya

# SETTINGS
names = ["tech", "def_file", "lefs", "cells", "gds_file"]
missing = [name for name in names if name not in globals()]
if missing:
    raise RuntimeError("gds.py: missing settings " + ", ".join(missing))

# READER
# The platform's technology gives the layer map. Its LEF list names files beside the DEF, so the
# LEFs are named here with their full paths, and each cell's layout is taken from the GDS files.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# CELLS
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    raise RuntimeError("gds.py: %d cells have no layout, the first %s" % (len(empty), empty[0]))
tops = list(layout.each_top_cell())
if len(tops) != 1:
    raise RuntimeError("gds.py: %d top cells" % len(tops))
top = layout.cell(tops[0])

# PIN SHAPES
# The technology draws pins on datatype 16 only, where a parent's wires can stop short of them, so
# every pin shape of the top cell is copied to the drawing datatype 20 of its layer.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

layout.write(gds_file)
print("gds.py: %s with %d cells, %d pin shapes copied to datatype 20" % (gds_file, layout.cells(), copied))
