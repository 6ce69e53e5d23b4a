set ::clock_tree_built 1
set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies

# ROUTING CAPACITY
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}
global_route -congestion_report_file $::flow_dir/reports/10_congestion.rpt -verbose
report_congestion $::flow_dir/reports/10_congestion.rpt $::flow_dir/reports/10_congestion_first.txt

estimate_parasitics -global_routing
report_corner_timing $::flow_dir/reports/10_timing_before_repair.txt

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
check_placement -verbose
global_route -end_incremental
global_connect

# ANTENNAS
# The SRAM inputs carry a gate area in the run-time LEF copies, so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_supplies
set antennas [check_antennas -report_file $::flow_dir/reports/10_antennas.txt]
puts "antennas: $antennas nets still break the rule on the global routes"

# REPORTS
# Each incremental route rewrites the congestion report, which now holds what the detailed router
# starts from.
report_congestion $::flow_dir/reports/10_congestion.rpt $::flow_dir/reports/10_congestion_final.txt
estimate_parasitics -global_routing
report_corner_timing $::flow_dir/reports/10_timing.txt

save_stage 10_global_route
