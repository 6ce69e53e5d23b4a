set ::clock_tree_built 1
set scan_stitched 1
source flow/setup.tcl
check_macros

# FILLER CELLS
# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# CHECKS
check_scan_chains
check_scan_enable $::env(MAX_FANOUT)
report_placed_design $::flow_dir/reports

save_stage 12_final
write_verilog $::flow_dir/12_final.v
