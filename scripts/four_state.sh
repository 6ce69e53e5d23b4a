#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/four_state
design=design.json
replacements=()
netlist=
spare_report=
period=${FOUR_STATE_PERIOD_NS:-}
while getopts "o:d:r:n:p:s:" option; do
    case $option in
        o) out=$OPTARG ;;
        d) design=$OPTARG ;;
        r) replacements+=("$OPTARG") ;;
        n) netlist=$OPTARG ;;
        p) period=$OPTARG ;;
        s) spare_report=$OPTARG ;;
        *) echo "usage: $0 [-o DIR] [-p CORE_PERIOD_NS] [-d DESIGN_JSON] [-r RTL_FILE=REPLACEMENT]... | [-n NETLIST [-s SPARE_GROUPS_REPORT]]" >&2; exit 2 ;;
    esac
done

# CORE PERIOD
# Without -p or FOUR_STATE_PERIOD_NS the testbench keeps its own period of 12.5 ns.
if [ -n "$period" ] && ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ && ! $period =~ ^0*(\.0*)?$ ]]; then
    echo "four-state: the core period '$period' is not a positive number of ns" >&2
    exit 1
fi
if [ -n "$netlist" ] && [ ${#replacements[@]} -ne 0 ]; then
    echo "four-state: -n replaces the whole RTL, so it takes no -r" >&2
    exit 2
fi
if [ -n "$netlist" ] && [ "$design" != design.json ]; then
    echo "four-state: -n takes its memories from the netlist, so it takes no -d" >&2
    exit 2
fi
if [ -n "$spare_report" ] && [ -z "$netlist" ]; then
    echo "four-state: -s lists the spare flops of a netlist, so it needs -n" >&2
    exit 2
fi

if [ -z "${PDK_ROOT:-}" ]; then
    echo "four-state: PDK_ROOT is not set" >&2
    exit 1
fi
mkdir -p "$out"
log=$out/four_state.log
rm -f "$log" "$out/settings.txt" "$out/spare_flops.svh"

# FILE LIST
# Kit models first, then the RTL of the design description, with any replacement, or a netlist, then
# the testbench. The memory models are those that the description names, or that the netlist holds.
python3 - "$out" "$design" "$netlist" "$spare_report" "${replacements[@]}" <<'PYTHON' || exit 1
import json
import os
import re
import sys

out = sys.argv[1]
design_path = sys.argv[2]
netlist = sys.argv[3]
spare_report = sys.argv[4]
replacements = {}
for argument in sys.argv[5:]:
    original, _, replacement = argument.partition("=")
    replacements[original] = replacement

# NETLIST CELLS
# Each instance's master, name and pin nets, from the netlist as written by the layout flow.
cells = []
if netlist:
    if not os.path.isfile(netlist):
        sys.exit("four-state: missing " + netlist)
    text = open(netlist).read()
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
    for match in instance.finditer(text):
        cells.append((match.group(1), match.group(2), dict(pin.findall(match.group(3)))))
    if not cells:
        sys.exit("four-state: no kit cell instances in " + netlist)
    macros = sorted({master for master, _, _ in cells if master.startswith("sky130_sram_")})
    if not macros:
        sys.exit("four-state: no SRAM in " + netlist)
else:
    design = json.load(open(design_path))
    macros = design["macros"]

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
files = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
         os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")]
files += [os.path.join(kit, "sky130_sram_macros", "verilog", name + ".v") for name in macros]
if netlist:
    print("four-state: netlist " + netlist)
    files.append(netlist)
else:
    if design_path != "design.json":
        print("four-state: RTL of " + design_path)
    for name in design["files"]:
        if name in replacements:
            print("four-state: " + name + " replaced by " + replacements[name])
        files.append(replacements.pop(name, name))
files.append("tests/four_state_tb.sv")

if replacements:
    sys.exit("four-state: not an RTL file of " + design_path + ": " + " ".join(replacements))
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("four-state: missing " + " ".join(missing))
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")
settings = []

# STITCHED CHAINS
# A chain link is a scan flop whose SCD is on another scan flop's Q.
scan_flops = [cell for cell in cells if re.search(r"__sdf\w*_\d+$", cell[0])]
scan_q = {pins.get("Q") for _, _, pins in scan_flops} - {None}
links = sum(pins.get("SCD") in scan_q for _, _, pins in scan_flops)
if links:
    print("four-state: stitched scan chains, %d of %d scan flops take SCD from a scan flop's Q, "
          "so scan_out is left out" % (links, len(scan_flops)))
    settings.append("FOUR_STATE_STITCHED=1")

# SPARE FLOPS
# Every flop of a spare group in the netlist, checked against the spare stage's report when given.
spares = sorted(name for master, name, _ in cells
                if re.match(r"spare_g\d+_", name) and re.search(r"__\w*df\w*_\d+$", master))
found = {re.match(r"spare_g\d+", name).group(0) for name in spares}
if spare_report:
    if not os.path.isfile(spare_report):
        sys.exit("four-state: missing " + spare_report)
    report = open(spare_report).read()
    count = re.search(r"^spare_groups (\d+)$", report, re.M)
    flops = re.search(r"^spare_cells \d+, flops (\d+),", report, re.M)
    groups = set(re.findall(r"^(spare_g\d+) ", report, re.M))
    if not (count and flops and groups):
        sys.exit("four-state: no group or flop count in " + spare_report)
    if len(groups) != int(count.group(1)):
        sys.exit("four-state: %s lists %d groups but counts %s" % (spare_report, len(groups), count.group(1)))
    if len(spares) != int(flops.group(1)) or found != groups:
        sys.exit("four-state: %d spare flops in %d groups of the netlist, against %s flops in %d groups of %s"
                 "; groups without a flop: %s"
                 % (len(spares), len(found), flops.group(1), len(groups), spare_report,
                    " ".join(sorted(groups - found)) or "none"))
    if not spares:
        sys.exit("four-state: no spare flops in " + netlist)
if spares:
    print("four-state: %d spare flops in %d groups" % (len(spares), len(found)))
    lines = ["localparam int SPARE_FLOPS = %d;" % len(spares),
             "localparam string SPARE_NAMES [SPARE_FLOPS] = '{%s};" % ", ".join('"%s"' % name for name in spares),
             "wire [SPARE_FLOPS-1:0] spare_q;"]
    lines += ["assign spare_q[%d] = dut.%s.Q;" % (index, name) for index, name in enumerate(spares)]
    with open(os.path.join(out, "spare_flops.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    settings.append("FOUR_STATE_SPARE_DIR=" + out)

if netlist:
    with open(os.path.join(out, "settings.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in settings))
PYTHON

# SIMULATION
settings=()
if [ -n "$period" ]; then
    echo "four-state: core period $period ns"
    settings+=("FOUR_STATE_PERIOD_NS=$period")
fi
if [ -n "$netlist" ]; then
    settings+=("FOUR_STATE_NETLIST=1")
    mapfile -t -O ${#settings[@]} settings < "$out/settings.txt" || exit 1
fi
make -s -f tools/four_state.mk four-state FILE_LIST="$out/files.f" LOG="$log" "${settings[@]}"
status=$?
grep -E "^(four-state|UNKNOWN|FAIL|FOUR STATE)" "$log"

if [ "$status" -ne 0 ]; then
    echo "four-state: the simulation failed (make status $status); see $log"
    exit 1
fi
if grep -q "FOUR STATE FAIL" "$log" || ! grep -qx "FOUR STATE PASS" "$log"; then
    echo "four-state: failed; see $log"
    exit 1
fi
echo "four-state: passed"
