# GRADE PICTURE
# The release's picture script draws the layout. Before its image is taken, the spare cells are
# drawn over it in a colour of their own, each group as one mark at least ten pixels wide.
if "legend" not in globals():
    raise RuntimeError("grade picture: missing setting legend")

script = open("flow/picture.py").read()
drawing, image = script.split("\n# IMAGE\n")
exec(drawing)

# SPARE CELLS
spare_layer = layer(legend, "#e0115f", "#e0115f", line=2)
least = 10 * pixel
groups = {}
for instance in block.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    if not name.startswith("spare_g"):
        continue
    group = name.split("_")[1]
    box = instance.dbbox()
    groups[group] = box if group not in groups else groups[group] + box
cells = sum(1 for instance in block.each_inst() if str(instance.property(1) or "").startswith("spare_g"))
if not groups:
    raise RuntimeError("grade picture: no spare cells in " + def_file)
for box in groups.values():
    centre = box.center()
    half_width = max(box.width(), least) / 2
    half_height = max(box.height(), least) / 2
    top.shapes(spare_layer).insert(pya.DBox(centre.x - half_width, centre.y - half_height,
                                            centre.x + half_width, centre.y + half_height))
text(spare_layer, legend, die.right - 20 * pixel, die.bottom + 52 * pixel, "right", "middle")
text(spare_layer, "%d groups, %d cells" % (len(groups), cells), die.right - 20 * pixel,
     die.bottom + 22 * pixel, "right", "middle")

exec("# IMAGE\n" + image)
