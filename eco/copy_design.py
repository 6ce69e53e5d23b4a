"""Write the design description of a patched copy, with the copy's RTL and bench files."""
import json
import os
import sys

path, copy_dir = sys.argv[1:3]
design = json.load(open(path))


def moved(name):
    if name.startswith(("rtl/", "tb/")):
        copied = os.path.join(copy_dir, name)
        if not os.path.isfile(copied):
            sys.exit("copy_design: the copy has no " + copied)
        return copied
    return name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
