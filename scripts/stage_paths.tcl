# Worst slack of each path class on a stage database of the flow, with parasitics estimated from the
# placement, in one mode and one corner a session. It serves trials before routing, where no
# extraction exists yet, and is joined into a table by the closure table's own join.
foreach name {STAGE_DB CLOSURE_MODE ROUTED_CORNER CLOSURE_DIR VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage paths: $name is not set"
    }
}
set classes {
    "crossing bound"
    "macro read, half cycle"
    "macro inputs"
    "core register to register"
    "lane register to register"
    "clock gate enables"
    "lane input"
    "request and slice ports"
    "scan ports"
    "recovery and removal"
}
set mode $::env(CLOSURE_MODE)
set corner $::env(ROUTED_CORNER)
set directory $::env(CLOSURE_DIR)
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# DESIGN
read_db $::env(STAGE_DB)
define_corners $corner
read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]
foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
    read_liberty -corner $corner $view
}
source $platform/setRC.tcl

# CONSTRAINTS
# Before the tree the clocks stay ideal, and the port budgets count from the clock pin.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(MODE_SDC_DIR)/$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

source scripts/path_classes.tcl

# ROWS
set channel [open $directory/${mode}_$corner.tsv w]
dict for {name row} $rows {
    lassign $row endpoints setup hold
    puts $channel [join [list class $name $endpoints {*}$setup {*}$hold] "\t"]
}
dict for {side worst} $overall {
    puts $channel [join [list overall $side {*}$worst] "\t"]
}
puts $channel [join [list parasitics "estimated from the placement of $::env(STAGE_DB)"] "\t"]
close $channel
foreach failure $failures {
    puts "stage paths: $failure"
}
puts "STAGE PATHS DONE for $mode at the $corner corner, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
