"""Copy a design description with another core clock period, and write a bench-only sign-off configuration for it."""
import json
import sys
import tomllib

source, period, out_design, out_config, release_config, name = sys.argv[1:7]
period_ns = float(period)
design = json.load(open(source))

core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    sys.exit("period_design: %s has no single core_clk entry" % source)
core[0]["period_ns"] = period_ns
core[0]["target_ns"] = period_ns

with open(out_design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# The limits and the macros come from the release's configuration, so the bench sees the same models.
with open(release_config, "rb") as handle:
    release = tomllib.load(handle)
variables = release.get("vars", {})


def expanded(text):
    for key, value in variables.items():
        text = text.replace("$" + key, value)
    return text


with open(out_config, "w") as handle:
    handle.write('include = "%s"\n' % release["include"])
    handle.write('name = "%s"\n' % name)
    handle.write('design = "%s"\n' % out_design)
    for macro in release.get("macro", []):
        handle.write("\n[[macro]]\n")
        for key, value in macro.items():
            handle.write('%s = "%s"\n' % (key, expanded(value)))
