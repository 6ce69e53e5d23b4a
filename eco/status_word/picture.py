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


def draw_marks(scale):
    for index in [spare_other_layer, gate_layer, spare_layer, wire_layer]:
        top.shapes(index).clear()
    for index, boxes in [(spare_other_layer, unused_groups), (gate_layer, found["gate"].values()),
                         (spare_layer, found["spare"].values())]:
        for box in boxes:
            centre = box.center()
            half_width = max(box.width(), 10 * scale) / 2
            half_height = max(box.height(), 10 * scale) / 2
            top.shapes(index).insert(pya.DBox(centre.x - half_width, centre.y - half_height,
                                              centre.x + half_width, centre.y + half_height))
    for wire in wires:
        if isinstance(wire, list):
            top.shapes(wire_layer).insert(pya.DPath(wire, 3 * scale))
        else:
            top.shapes(wire_layer).insert(wire.enlarged(1.5 * scale, 1.5 * scale))


# A label stands on the side of its mark that faces the centre of the image.
def name_mark(index, label, box, window, scale):
    if box.center().x < window.center().x:
        text(index, label, box.right + 8 * scale, box.center().y, "left", "middle")
    else:
        text(index, label, box.left - 8 * scale, box.center().y, "right", "middle")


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
# same image width. Each rewired cell and each group's spares are named beside their marks.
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
for name, box in found["gate"].items():
    name_mark(gate_layer, name, box, detail, detail_pixel)
for group in sorted(used_groups):
    members = sorted(name for name in found["spare"] if name.split("_")[1] == group)
    box = pya.DBox()
    for name in members:
        box += found["spare"][name]
    label = "spare_%s: %s" % (group, ", ".join(name.split("_", 2)[2] for name in members))
    name_mark(spare_layer, label, box, detail, detail_pixel)
detail_height = int(round(detail.height() / detail_pixel))
view.save_image_with_options(detail_file, width, detail_height, 0, 1, 1, detail, False)
print("release 2.1 picture: %d spare cells, %d rewired cells and %d nets marked; detail %s, %d x %d pixels"
      % (len(found["spare"]), len(found["gate"]), len(routed), detail_file, width, detail_height))
