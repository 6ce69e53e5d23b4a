import itertools
import math
import re

import numpy

# RELEASE PICTURE
# The release's picture script draws the layout. Before its image is taken, the change list's cells
# and the routed wires of its nets are drawn over it. A second image enlarges the area of the change.
for name in ["changes", "detail_file"]:
    if name not in globals():
        raise RuntimeError("release 2.1 picture: missing setting " + name)

script = open("flow/picture.py").read()
drawing, image = script.split("\n# IMAGE\n")
exec(drawing)

# CHANGE LIST
# One "kind<TAB>name" line a cell or net. DEF escapes are dropped on both sides before names are
# compared.
listed = {"spare": set(), "gate": set(), "net": set()}
for number, entry in enumerate(open(changes), 1):
    if not entry.strip():
        continue
    fields = entry.rstrip("\n").split("\t")
    if len(fields) != 2 or fields[0] not in listed or not fields[1]:
        raise RuntimeError("release 2.1 picture: line %d of %s is not kind<TAB>name: %r" % (number, changes, entry))
    listed[fields[0]].add(fields[1].replace("\\", ""))
for kind in ["spare", "net"]:
    if not listed[kind]:
        raise RuntimeError("release 2.1 picture: no %s in %s" % (kind, changes))

# CELLS OF THE CHANGE
found = {"spare": {}, "gate": {}}
other_groups = {}
for instance in block.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    for kind in found:
        if name in listed[kind]:
            found[kind][name] = instance.dbbox()
    if name.startswith("spare_g") and name not in listed["spare"]:
        group = name.split("_")[1]
        box = instance.dbbox()
        other_groups[group] = box if group not in other_groups else other_groups[group] + box
for kind in found:
    missing = sorted(listed[kind] - set(found[kind]))
    if missing:
        raise RuntimeError("release 2.1 picture: %d listed %s cells not in %s, the first %s"
                           % (len(missing), kind, def_file, missing[0]))
used_groups = {name.split("_")[1] for name in found["spare"]}
unused_groups = [box for group, box in other_groups.items() if group not in used_groups]

# WIRES OF THE CHANGE
# The routed DEF is read again with its wiring, each shape carrying its net's name.
wire_options = pya.LoadLayoutOptions()
wire_config = wire_options.lefdef_config
wire_config.lef_files = lefs.split()
wire_config.read_lef_with_def = False
wire_config.paths_relative_to_cwd = True
wire_config.macro_resolution_mode = 1
wire_config.net_property_name = 1
wire_config.produce_routing = True
wire_config.produce_via_geometry = False
for switch in ["cell_outlines", "special_routing", "obstructions", "lef_pins", "blockages", "placement_blockages",
               "regions", "fills", "pins", "labels"]:
    setattr(wire_config, "produce_" + switch, False)
wire_options.lefdef_config = wire_config
wiring = pya.Layout()
wiring.read(def_file, wire_options)

wires = []
routed = set()
for index in wiring.layer_indexes():
    for shape in wiring.top_cell().shapes(index).each():
        net = str(shape.property(1) or "").replace("\\", "")
        if net in listed["net"]:
            routed.add(net)
            wires.append(list(shape.dpath.each_point()) if shape.is_path() else shape.dbbox())
unrouted = sorted(listed["net"] - routed)
if unrouted:
    raise RuntimeError("release 2.1 picture: %d listed nets have no routed wire in %s, the first %s"
                       % (len(unrouted), def_file, unrouted[0]))

# MARKS
# Cells are marked at least ten pixels wide and wires drawn three pixels wide, since met1 to met4 are
# under a tenth of a pixel on the whole die. The marks are drawn again at the scale of each image.
spare_other_layer = layer("spare groups not used", "#f4c2d4", "#d4849f")
gate_layer = layer("rewired cells", "#ffb000", "#b07800", line=2)
spare_layer = layer("spare cells used", "#e0115f", "#e0115f", line=2)
wire_layer = layer("new and rewired nets", "#000000")


def mark_box(box, scale):
    centre = box.center()
    half_width = max(box.width(), 10 * scale) / 2
    half_height = max(box.height(), 10 * scale) / 2
    return pya.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)


def draw_marks(scale):
    for index in [spare_other_layer, gate_layer, spare_layer, wire_layer]:
        top.shapes(index).clear()
    for index, boxes in [(spare_other_layer, unused_groups), (gate_layer, found["gate"].values()),
                         (spare_layer, found["spare"].values())]:
        for box in boxes:
            top.shapes(index).insert(mark_box(box, scale))
    for wire in wires:
        if isinstance(wire, list):
            top.shapes(wire_layer).insert(pya.DPath(wire, 3 * scale))
        else:
            top.shapes(wire_layer).insert(wire.enlarged(1.5 * scale, 1.5 * scale))


draw_marks(pixel)

# LEGEND
# Drawn after the marks, which clear their layers. The lines stand east of the surface map, between
# the spare rows, where the die is empty.
legend = [(spare_layer, "%d spares used, %s" % (len(found["spare"]), " ".join(sorted(used_groups)))),
          (gate_layer, "%d cells rewired" % len(found["gate"])),
          (wire_layer, "%d nets rewired" % len(routed)),
          (spare_other_layer, "%d groups unused" % len(unused_groups))]
for line_number, (index, label) in enumerate(reversed(legend)):
    text(index, label, die.right - 20 * pixel, die.bottom + (110 + 30 * line_number) * pixel, "right", "middle")

exec("# IMAGE\n" + image)

# DETAIL
# The change's cells and wires with a margin of a fifth of their extent, between 2:1 and 1:1, at the
# same image width.
extent = pya.DBox()
for wire in wires:
    extent += pya.DPath(wire, 0).bbox() if isinstance(wire, list) else wire
for box in list(found["spare"].values()) + list(found["gate"].values()):
    extent += box
border = max(extent.width(), extent.height()) / 5 + 20
detail = extent.enlarged(border, border)
if detail.height() < detail.width() / 2:
    detail = detail.enlarged(0, (detail.width() / 2 - detail.height()) / 2)
if detail.width() < detail.height():
    detail = detail.enlarged((detail.height() - detail.width()) / 2, 0)
detail_pixel = detail.width() / width
draw_marks(detail_pixel)
detail_height = int(round(detail.height() / detail_pixel))

# LABELS OF THE DETAIL
# Each rewired cell and each group's spares are named. A label goes to the free place nearest its
# mark, so that it covers no cell, wire, mark or other label of the image.
labels = [(gate_layer, name, mark_box(box, detail_pixel)) for name, box in found["gate"].items()]
for group in sorted(used_groups):
    members = sorted(name for name in found["spare"] if name.split("_")[1] == group)
    box = pya.DBox()
    for name in members:
        box += mark_box(found["spare"][name], detail_pixel)
    label = "spare_%s: %s" % (group, ", ".join(name.split("_", 2)[2] for name in members))
    labels.append((spare_layer, label, box))


# Image pixels as (row, column), row 0 at the top of the detail.
def to_pixels(x, y):
    return (detail.top - y) / detail_pixel, (x - detail.left) / detail_pixel


def to_layout(row, column):
    return detail.left + column * detail_pixel, detail.top - row * detail_pixel


def window(top_row, left, bottom_row, right):
    return (slice(max(int(math.floor(top_row)), 0), max(int(math.ceil(bottom_row)), 0)),
            slice(max(int(math.floor(left)), 0), max(int(math.ceil(right)), 0)))


def box_window(box, margin=0.0):
    top_row, left = to_pixels(box.left, box.top)
    bottom_row, right = to_pixels(box.right, box.bottom)
    return window(top_row - margin, left - margin, bottom_row + margin, right + margin)


# Segments are stepped in half pixels, so that leaders at any angle are covered too.
def segment_windows(start, end, half_width):
    steps = max(int(2 * math.hypot(end[0] - start[0], end[1] - start[1])), 1)
    for step in range(steps + 1):
        row = start[0] + (end[0] - start[0]) * step / steps
        column = start[1] + (end[1] - start[1]) * step / steps
        yield window(row - half_width, column - half_width, row + half_width, column + half_width)


def text_box(label):
    lines = label.string.split("\n")
    text_width = max(len(line) for line in lines) * character * detail_pixel
    text_height = len(lines) * line_pitch * detail_pixel
    left = {pya.HAlign.HAlignLeft: 0, pya.HAlign.HAlignCenter: -0.5, pya.HAlign.HAlignRight: -1}[label.halign]
    low = {pya.VAlign.VAlignTop: -1, pya.VAlign.VAlignCenter: -0.5, pya.VAlign.VAlignBottom: 0}[label.valign]
    x = label.x + left * text_width
    y = label.y + low * text_height
    return pya.DBox(x, y, x + text_width, y + text_height)


# OCCUPIED PIXELS
# Everything drawn but the die counts, a text by its lines at 17 x 30 pixels a character. Labels,
# leaders and marks are also kept in a second grid, which no leader may cross, and the wires of the
# change in a third.
character = 17
line_pitch = 30
occupied = numpy.zeros((detail_height, width), dtype=bool)
wired = numpy.zeros_like(occupied)
for index in layout.layer_indexes():
    if index == die_layer:
        continue
    grids = [occupied, wired] if index == wire_layer else [occupied]
    for shape in top.shapes(index).each():
        if shape.is_text():
            squares = [box_window(text_box(shape.dtext))]
        elif shape.is_path():
            points = [to_pixels(point.x, point.y) for point in shape.dpath.each_point()]
            half_width = shape.dpath.width / detail_pixel / 2
            squares = [square for start, end in zip(points, points[1:])
                       for square in segment_windows(start, end, half_width)]
        elif shape.is_box() or shape.is_polygon():
            squares = [box_window(shape.dbbox())]
        else:
            raise RuntimeError("release 2.1 picture: no rule for the shape %s on layer %d" % (shape, index))
        for grid in grids:
            for square in squares:
                grid[square] = True

reserved = numpy.zeros_like(occupied)
for index in [spare_other_layer, gate_layer, spare_layer]:
    for shape in top.shapes(index).each():
        reserved[box_window(shape.dbbox())] = True


def summed(grid):
    sums = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
    sums[1:, 1:] = grid.cumsum(0).cumsum(1)
    return sums


def grown(grid, margin):
    sums = summed(grid)
    rows = numpy.arange(grid.shape[0])
    columns = numpy.arange(grid.shape[1])
    low_rows = numpy.clip(rows - margin, 0, grid.shape[0])[:, None]
    high_rows = numpy.clip(rows + margin + 1, 0, grid.shape[0])[:, None]
    low_columns = numpy.clip(columns - margin, 0, grid.shape[1])[None, :]
    high_columns = numpy.clip(columns + margin + 1, 0, grid.shape[1])[None, :]
    return (sums[high_rows, high_columns] - sums[low_rows, high_columns] - sums[high_rows, low_columns]
            + sums[low_rows, low_columns]) > 0


# A label that fits nowhere on one line is broken after its colon or commas, into as few and as
# short lines as will fit.
def wrappings(label):
    pieces = re.split(r"(?<=[:,]) ", label)
    options = []
    for joins in itertools.product([" ", "\n"], repeat=len(pieces) - 1):
        string = pieces[0] + "".join(join + piece for join, piece in zip(joins, pieces[1:]))
        lines = string.split("\n")
        options.append((len(lines), max(len(line) for line in lines), string))
    return [string for count, longest, string in sorted(options)]


# PLACEMENT
# A place is free when the label with 4 pixels of clearance covers no occupied pixel. A leader starts
# 3 pixels out from the label and is drawn when the mark is more than 10 pixels from there. It may
# cross cells but no other label, leader or mark. Each half pixel of leader on a wire of the change
# costs three pixels of length, so that a leader crosses few wires and never runs along one. The
# free place of least cost is taken.
clearance = 4
outline = 3
step = 2
wire_cost = 3


def find_place(string, box):
    lines = string.split("\n")
    label_width = max(len(line) for line in lines) * character
    label_height = len(lines) * line_pitch
    height = label_height + 2 * clearance
    breadth = label_width + 2 * clearance
    if height > detail_height or breadth > width:
        return None

    sums = summed(occupied)
    rows = numpy.arange(0, detail_height - height + 1, step)[:, None]
    columns = numpy.arange(0, width - breadth + 1, step)[None, :]
    covered = (sums[rows + height, columns + breadth] - sums[rows, columns + breadth]
               - sums[rows + height, columns] + sums[rows, columns])

    mark_top, mark_left = to_pixels(box.left, box.top)
    mark_bottom, mark_right = to_pixels(box.right, box.bottom)
    label_rows = rows + clearance
    label_columns = columns + clearance
    across = numpy.maximum(numpy.maximum(mark_left - (label_columns + label_width + outline),
                                         label_columns - outline - mark_right), 0)
    down = numpy.maximum(numpy.maximum(mark_top - (label_rows + label_height + outline),
                                       label_rows - outline - mark_bottom), 0)
    distance = numpy.where(covered == 0, numpy.hypot(across, down), numpy.inf)

    barred = reserved.copy()
    barred[box_window(box, 1)] = False
    barred = grown(barred, 2)
    on_wire = grown(wired, 1)
    mark_row = (mark_top + mark_bottom) / 2
    mark_column = (mark_left + mark_right) / 2
    best = None
    for flat in numpy.argsort(distance, axis=None, kind="stable"):
        row_number, column_number = numpy.unravel_index(flat, distance.shape)
        gap = distance[row_number, column_number]
        if not numpy.isfinite(gap) or (best and gap >= best[0]):
            break
        top_row = float(label_rows[row_number, 0])
        left = float(label_columns[0, column_number])
        place = (top_row, left, top_row + label_height, left + label_width)
        if gap <= 10:
            return place, None

        start = (min(max(mark_row, top_row - outline), top_row + label_height + outline),
                 min(max(mark_column, left - outline), left + label_width + outline))
        end = (min(max(start[0], mark_top), mark_bottom), min(max(start[1], mark_left), mark_right))
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        fractions = numpy.linspace(0, 1, int(2 * length) + 2)
        sample_rows = numpy.clip(numpy.floor(start[0] + (end[0] - start[0]) * fractions).astype(int), 0,
                                 detail_height - 1)
        sample_columns = numpy.clip(numpy.floor(start[1] + (end[1] - start[1]) * fractions).astype(int), 0,
                                    width - 1)
        if barred[sample_rows, sample_columns].any():
            continue
        cost = length + wire_cost * numpy.count_nonzero(on_wire[sample_rows, sample_columns])
        if not best or cost < best[0]:
            best = (cost, place, (start, end))
    return best and best[1:]


# The longest label is placed first, since it has the fewest free places.
for index, label, box in sorted(labels, key=lambda entry: -len(entry[1])):
    for string in wrappings(label):
        found_place = find_place(string, box)
        if found_place:
            break
    else:
        raise RuntimeError("release 2.1 picture: no free place in the detail for the label " + label)

    (top_row, left, bottom_row, right), leader = found_place
    x, y = to_layout((top_row + bottom_row) / 2, left)
    text(index, string, x, y, "left", "middle")
    occupied[window(top_row - clearance, left - clearance, bottom_row + clearance, right + clearance)] = True
    reserved[window(top_row, left, bottom_row, right)] = True
    length = 0
    if leader:
        start, end = leader
        top.shapes(index).insert(pya.DPath([pya.DPoint(*to_layout(*start)), pya.DPoint(*to_layout(*end))],
                                           1.5 * detail_pixel))
        for square in segment_windows(start, end, 1):
            occupied[square] = True
            reserved[square] = True
        length = math.hypot(end[0] - start[0], end[1] - start[1])
    text_lines = string.count("\n") + 1
    print("release 2.1 picture label: %r at column %d, row %d, in %d line%s, leader of %.0f pixels"
          % (label, left, top_row, text_lines, "" if text_lines == 1 else "s", length))

view.save_image_with_options(detail_file, width, detail_height, 0, 1, 1, detail, False)
print("release 2.1 picture: %d spare cells, %d rewired cells and %d nets marked; detail %s, %d x %d pixels"
      % (len(found["spare"]), len(found["gate"]), len(routed), detail_file, width, detail_height))
