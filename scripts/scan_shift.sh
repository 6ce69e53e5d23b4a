#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [-o DIR] NETLIST
# Fails unless every chain of NETLIST stays on one clock root and shifts the pattern through in
# exactly its length, with the functional inputs quiet and then toggling.
set -u
cd "$(dirname "$0")/.."
start=$SECONDS

out=build/scan
while getopts "o:" option; do
    case $option in
        o) out=$OPTARG ;;
        *) echo "usage: $0 [-o DIR] NETLIST" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -ne 1 ]; then
    echo "usage: $0 [-o DIR] NETLIST" >&2
    exit 2
fi
netlist=$1

if [ -z "${PDK_ROOT:-}" ]; then
    echo "scan-shift: PDK_ROOT is not set" >&2
    exit 1
fi
if [ ! -f "$netlist" ]; then
    echo "scan-shift: no netlist $netlist" >&2
    exit 1
fi
name=$(basename "$netlist" .v)
mkdir -p "$out"
log=$out/$name.sim.log
plusargs=$out/$name.chains.f
sram_clocks=$out/sram_clocks.svh
rm -f "$log" "$plusargs" "$sram_clocks"

# CHAINS IN THE NETLIST
tclsh scripts/scan_shift.tcl "$netlist" "$plusargs" "$sram_clocks" || {
    echo "scan-shift: FAIL in the netlist check of $netlist"
    exit 1
}

# FILE LIST
# Kit cell models, the models of the memories that the netlist holds, the netlist, the testbench, the
# folder of its SRAM clock list and the chain lengths.
kit=$PDK_ROOT/sky130A/libs.ref
files=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
macros=$(sed -nE 's/^\s*(sky130_sram_\w+)\s.*/\1/p' "$netlist" | sort -u)
if [ -z "$macros" ]; then
    echo "scan-shift: no SRAM in $netlist" >&2
    exit 1
fi
for macro in $macros; do
    files+=("$kit/sky130_sram_macros/verilog/$macro.v")
done
files+=("$netlist" tests/scan_shift_tb.sv)
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "scan-shift: missing $file" >&2
        exit 1
    fi
done
file_list=$out/$name.files.f
{ printf '%s\n' "${files[@]}" "+incdir+$out"; cat "$plusargs"; } > "$file_list"

# SIMULATION
make -s -f tools/scan_shift.mk scan-shift-sim FILE_LIST="$file_list" LOG="$log"
status=$?
grep -E "^(scan-shift|SCAN SHIFT)" "$log"

seconds=$((SECONDS - start))
if [ "$status" -ne 0 ]; then
    echo "scan-shift: FAIL, the simulation failed (make status $status) after ${seconds} s; see $log"
    exit 1
fi
if grep -q "SCAN SHIFT FAIL" "$log" || ! grep -qx "SCAN SHIFT PASS" "$log" \
    || [ "$(grep -c ', PASS$' "$log")" -ne 8 ]; then
    echo "scan-shift: FAIL after ${seconds} s; see $log"
    exit 1
fi
echo "scan-shift: passed in ${seconds} s"
