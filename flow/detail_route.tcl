set ::clock_tree_built 1
set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies

# DETAILED ROUTING
detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -output_drc $::flow_dir/reports/11_route_drc.rpt -verbose 1
set channel [open $::flow_dir/reports/11_route_drc.rpt r]
puts "router: [regexp -all {violation type:} [read $channel]] violations left"
close $channel
set antennas [check_antennas -report_file $::flow_dir/reports/11_antennas.txt]
puts "antennas: $antennas nets break the rule"

save_stage 11_detail_route
