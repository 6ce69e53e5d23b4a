source flow/setup.tcl
check_macros
check_supplies

# CLOCK TREES
# One tree for core_clk and one behind each lane clock mux, with leaves at the fanout limit. The
# tree builder spends skew on timing unless -max_skew bounds it, and timing repair then reshapes the
# tree. At 0 it plans no skew on purpose and repair keeps the balanced tree, which the specification's
# skew limits need with the SRAM clock pins counted. Leaf clusters are kept to CTS_CLUSTER_DIAMETER,
# because wide leaves in the crowded lane regions came out up to 0.5 ns late once routed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    lappend tree_options -buf_list $::env(CTS_BUF_LIST)
}
clock_tree_synthesis -sink_clustering_size $::env(MAX_FANOUT) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$tree_options
report_cts -out_file $::flow_dir/reports/9_cts.txt

# LANE LEAVES
# The tree builder's legalization keeps its buffers out of the lane regions, so a lane leaf buffer
# can stand 150 um above its flops, and that leaf wire gave 155 ps of clock slew at the typical
# corner (limit 150). With LANE_LEAVES_IN_REGION set, a lane clock's leaf buffer whose sinks all
# belong to one region moves to their centre and joins the region's group, and legalization then
# seats it there. The core tree's leaves keep their places, since its trunk was built to them.
if {[info exists ::env(LANE_LEAVES_IN_REGION)] && $::env(LANE_LEAVES_IN_REGION)} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]
            || ![string match lane* [clock_root [$inst findITerm A]]]} {
            continue
        }
        set groups {}
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lappend groups [[$iterm getInst] getGroup]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        set group [lindex $groups 0]
        if {!$sinks || $group eq "NULL" || [llength [lsort -unique $groups]] != 1} {
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
        $group addInst $inst
        incr moved
    }
    puts "lane leaves: $moved lane clock leaf buffers moved to their flops inside a lane region"
}

estimate_parasitics -placement
check_clock_plan $::flow_dir/reports/9_clock_plan.txt

# CONSTRAINTS BEHIND THE TREE
# The trees are built in functional mode alone, where each lane root has its own clock. The port
# budgets count from the tree's mean arrival, so the constraints are read again now that it stands,
# and scan shift joins as a second mode for the repairs.
set ::clock_tree_built 1
set scan_stitched 1
read_modes
estimate_parasitics -placement
report_corner_timing $::flow_dir/reports/9_timing_before_repair.txt

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# LEGALIZATION
legalize
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_corner_timing $::flow_dir/reports/9_timing.txt
with_output_to_variable latency {report_clock_latency -corner slow}
with_output_to_variable fast_latency {report_clock_latency -corner fast}
set channel [open $::flow_dir/reports/9_clock_latency.txt w]
puts $channel "slow corner\n$latency\nfast corner\n$fast_latency"
close $channel

save_stage 9_clock_tree
