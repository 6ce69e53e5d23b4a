set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies

# LEGALIZATION
# A tie cell beside some cells breaks a poly spacing rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalization moves cells off their global places, so slew is repaired once more and the repairs are
# legalized in turn.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_placed_design $::flow_dir/reports

save_stage 8_detail_place
write_verilog $::flow_dir/8_detail_place.v
