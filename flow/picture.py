import re

import pya

# SETTINGS
names = ["def_file", "lefs", "png_file", "width"]
missing = [name for name in names if name not in globals()]
if missing:
    raise RuntimeError("picture.py: missing settings " + ", ".join(missing))
width = int(width)
margin = 60.0

# READER
# Only the cell outlines, the pins and their labels are read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.produce_pins = True
config.produce_labels = True
options.lefdef_config = config

source = pya.Layout()
source.read(def_file, options)
block = source.top_cell()
die = block.dbbox()

# PICTURE LAYOUT
# Everything is drawn flat into one cell, one layer for each colour. Texts keep the font size of
# the view, in pixels, so the sizes of the labels and their leaders are given in pixels too.
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(block.name)
styles = {}
pixel = (die.width() + 2 * margin) / width
font_height = 26 * pixel
char_width = 17 * pixel


def layer(name, fill, frame=None, line=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles[index] = (name, fill, frame or fill, line)
    return index


aligns = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight,
          "top": pya.VAlign.VAlignTop, "middle": pya.VAlign.VAlignCenter}


def text(index, string, x, y, halign, valign):
    label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    label.halign = aligns[halign]
    label.valign = aligns[valign]
    top.shapes(index).insert(label)


die_layer = layer("die", "#f4f6f8", "#404850")
cell_layer = layer("cells", "#3d6e9e")
macro_layer = layer("macros", "#c9d3dd", "#5b6b7a", line=2)
macro_text_layer = layer("macro names", "#2c3844")

# CELLS AND MACROS
# Fill and tap cells are left out, they would cover the rows evenly. A macro is named by its place
# in the hierarchy, one word a line.
physical = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
top.shapes(die_layer).insert(die)
for instance in block.each_inst():
    master = instance.cell
    if physical.search(master.name):
        continue
    box = instance.dbbox()
    if master.dbbox().width() > 100.0:
        top.shapes(macro_layer).insert(box)
        path = instance.property(1).split(".")
        name = path[-2] if len(path) > 1 else path[0]
        text(macro_text_layer, re.sub(r"^u_", "", name).replace("_", "\n"), box.center().x, box.center().y,
             "center", "middle")
    else:
        top.shapes(cell_layer).insert(box)

# PIN GROUPS
# The pins are grouped by name. Each group gets a bar of its colour along the die edge and a
# leader to its label in one row under the die; the south groups fan out to spread their labels.
groups = [
    ("lane 0", r"lane_(clk|rst_n|ctrl)\[0\]|lane_data\[[0-7]\]", "#d62728"),
    ("lane 1", r"lane_(clk|rst_n|ctrl)\[1\]|lane_data\[([89]|1[0-5])\]", "#ff7f0e"),
    ("lane 2", r"lane_(clk|rst_n|ctrl)\[2\]|lane_data\[(1[6-9]|2[0-3])\]", "#2ca02c"),
    ("lane 3", r"lane_(clk|rst_n|ctrl)\[3\]|lane_data\[(2[4-9]|3[01])\]", "#9467bd"),
    ("core", r"core_\w+", "#8c564b"),
    ("request", r"req_\w+(\[\d+\])?", "#e377c2"),
    ("slice", r"slice_\w+(\[\d+\])?", "#17becf"),
    ("test, scan_in", r"test_mode|scan_en|scan_in\[\d\]", "#b8860b"),
    ("scan_out", r"scan_out\[\d\]", "#555555"),
]
pins = {}
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".LABEL"):
        for shape in block.shapes(index).each():
            if shape.is_text():
                pins[shape.text_string] = shape.text_dpos
signals = [name for name in pins if name not in ("VDD", "VSS")]

gap = 2 * pixel
bar = 4 * pixel
line = 1.5 * pixel
row = die.bottom - 90 * pixel
south = []
west_end = die.left
for label, pattern, colour in groups:
    members = [pins[name] for name in signals if re.fullmatch(pattern, name)]
    if not members:
        raise RuntimeError("picture.py: no pins for the group " + label)
    signals = [name for name in signals if not re.fullmatch(pattern, name)]
    index = layer(label, colour)
    low = pya.DPoint(min(p.x for p in members) - 2, min(p.y for p in members) - 2)
    high = pya.DPoint(max(p.x for p in members) + 2, max(p.y for p in members) + 2)
    if high.y < die.bottom + 5:
        top.shapes(index).insert(pya.DBox(low.x, die.bottom - gap - bar, high.x, die.bottom - gap))
        south.append((label, index, (low.x + high.x) / 2))
    elif high.x < die.left + 5:
        x = die.left - gap - bar / 2
        top.shapes(index).insert(pya.DBox(die.left - gap - bar, low.y, die.left - gap, high.y))
        top.shapes(index).insert(pya.DPath([pya.DPoint(x, low.y), pya.DPoint(x, row)], line))
        text(index, label, x - bar / 2, row - 4 * pixel, "left", "top")
        west_end = x + len(label) * char_width
    else:
        x = die.right + gap + bar / 2
        top.shapes(index).insert(pya.DBox(die.right + gap, low.y, die.right + gap + bar, high.y))
        top.shapes(index).insert(pya.DPath([pya.DPoint(x, low.y), pya.DPoint(x, row)], line))
        text(index, label, x + bar / 2, row - 4 * pixel, "right", "top")
if signals:
    raise RuntimeError("picture.py: pins in no group, the first " + signals[0])

widths = [(len(label) + 2) * char_width for label, index, x in south]
spread = max((south[0][2] + south[-1][2] - sum(widths)) / 2, west_end + 3 * char_width)
for (label, index, x), slot in zip(south, widths):
    spread += slot / 2
    leader = [pya.DPoint(x, die.bottom - gap - bar), pya.DPoint(x, die.bottom - 20 * pixel),
              pya.DPoint(spread, row + 20 * pixel), pya.DPoint(spread, row)]
    top.shapes(index).insert(pya.DPath(leader, line))
    text(index, label, spread, row - 4 * pixel, "center", "top")
    spread += slot / 2

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "4")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, line) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = pya.DBox(die.left - margin, row - 4 * pixel - font_height - 12 * pixel, die.right + margin, die.top + 40)
height = int(round(area.height() / pixel))
view.save_image_with_options(png_file, width, height, 0, 1, 1, area, False)
print("picture.py: %s, %d x %d pixels, %d pin groups" % (png_file, width, height, len(groups)))
