"""Write the design description of a patched copy, with the copy's RTL and bench files, and optionally another core clock period and its functional SDC."""
import json
import os
import sys

path, copy_dir = sys.argv[1:3]
period = sys.argv[3] if len(sys.argv) > 3 else None
flow_sdc = sys.argv[4] if len(sys.argv) > 4 else None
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
if period is not None:
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1 or not period:
        sys.exit("copy_design: no single core_clk entry, or no period given")
    core[0]["period_ns"] = float(period)
    core[0]["target_ns"] = float(period)
if flow_sdc is not None:
    design["flow"]["sdc"] = [flow_sdc]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
