import re

# RELEASE PICTURE
# The release's picture script draws the layout. Before its image is taken, the cells that the ECO
# added are drawn over it in a colour of their own, each at least ten pixels wide so that single
# gates show.
for name in ["changes", "legend"]:
    if name not in globals():
        raise RuntimeError("eco picture: missing setting " + name)

script = open("flow/picture.py").read()
drawing, image = script.split("\n# IMAGE\n")
exec(drawing)

# The sign-off's count of added cells leaves out antenna diodes, so the label gives them apart.
added = set()
diodes = set()
for path in changes.split():
    for entry in open(path):
        fields = entry.split()
        if len(fields) >= 2 and fields[0] == "added":
            added.add(fields[1].replace("\\", ""))
            if len(fields) >= 3 and "__diode_" in fields[2]:
                diodes.add(fields[1].replace("\\", ""))
if not added:
    raise RuntimeError("eco picture: no added cells in " + changes)

# ECO CELLS
eco_layer = layer(legend, "#e0115f", "#e0115f", line=2)
least = 10 * pixel
found = 0
for instance in block.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    if name not in added:
        continue
    found += 1
    box = instance.dbbox()
    centre = box.center()
    half_width = max(box.width(), least) / 2
    half_height = max(box.height(), least) / 2
    top.shapes(eco_layer).insert(pya.DBox(centre.x - half_width, centre.y - half_height,
                                          centre.x + half_width, centre.y + half_height))
if found != len(added):
    raise RuntimeError("eco picture: %d of %d added cells found in %s" % (found, len(added), def_file))
text(eco_layer, legend, die.right - 20 * pixel, die.bottom + 52 * pixel, "right", "middle")
text(eco_layer, "%d cells and %d antenna diodes" % (found - len(diodes), len(diodes)), die.right - 20 * pixel,
     die.bottom + 22 * pixel, "right", "middle")

exec("# IMAGE\n" + image)
