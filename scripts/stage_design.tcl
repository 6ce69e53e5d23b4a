# A stage database of the flow at one corner, for trials before routing, where no extraction exists
# yet: parasitics are estimated from the placement.
foreach name {STAGE_DB ROUTED_CORNER VIEWS_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage design: $name is not set"
    }
}
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# DESIGN
read_db $::env(STAGE_DB)
define_corners $::env(ROUTED_CORNER)
read_liberty -corner $::env(ROUTED_CORNER) $kit/sky130_fd_sc_hd/lib/[dict get $corner_libraries $::env(ROUTED_CORNER)]
foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
    read_liberty -corner $::env(ROUTED_CORNER) $view
}
source $platform/setRC.tcl

# CONSTRAINTS
# Before the tree the clocks stay ideal, and the port budgets count from the clock pin.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
