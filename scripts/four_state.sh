#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/four_state
replacements=()
netlist=
period=${FOUR_STATE_PERIOD_NS:-}
while getopts "o:r:n:p:" option; do
    case $option in
        o) out=$OPTARG ;;
        r) replacements+=("$OPTARG") ;;
        n) netlist=$OPTARG ;;
        p) period=$OPTARG ;;
        *) echo "usage: $0 [-o DIR] [-p CORE_PERIOD_NS] [-r RTL_FILE=REPLACEMENT]... | [-n NETLIST]" >&2; exit 2 ;;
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

if [ -z "${PDK_ROOT:-}" ]; then
    echo "four-state: PDK_ROOT is not set" >&2
    exit 1
fi
mkdir -p "$out"
log=$out/four_state.log
rm -f "$log"

# FILE LIST
# Kit models first, then the RTL of design.json, with any replacement, or a netlist, then the testbench.
python3 - "$out/files.f" "$netlist" "${replacements[@]}" <<'PYTHON' || exit 1
import json
import os
import sys

list_path = sys.argv[1]
netlist = sys.argv[2]
replacements = {}
for argument in sys.argv[3:]:
    original, _, replacement = argument.partition("=")
    replacements[original] = replacement

design = json.load(open("design.json"))
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
files = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
         os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")]
files += [os.path.join(kit, "sky130_sram_macros", "verilog", name + ".v") for name in design["macros"]]
if netlist:
    print("four-state: netlist " + netlist)
    files.append(netlist)
else:
    for name in design["files"]:
        if name in replacements:
            print("four-state: " + name + " replaced by " + replacements[name])
        files.append(replacements.pop(name, name))
files.append("tests/four_state_tb.sv")

if replacements:
    sys.exit("four-state: not an RTL file of design.json: " + " ".join(replacements))
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("four-state: missing " + " ".join(missing))
with open(list_path, "w") as handle:
    handle.write("\n".join(files) + "\n")
PYTHON

# SIMULATION
settings=()
if [ -n "$period" ]; then
    echo "four-state: core period $period ns"
    settings+=("FOUR_STATE_PERIOD_NS=$period")
fi
if [ -n "$netlist" ]; then
    settings+=("FOUR_STATE_NETLIST=1")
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
