set design $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

source flow/checks.tcl

# LIBRARIES
# The SRAMs have a typical view only, so both corners read the same run-time copy.
set slow_libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set fast_libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
    lappend slow_libs $view
    lappend fast_libs $view
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# CELLS
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# DESIGN
if {$::env(DB_IN) eq ""} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach name $::env(SRAM_NAMES) {
        read_lef $::env(VIEWS_DIR)/$name.lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db $::env(DB_IN)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# PARASITICS
source $platform/setRC.tcl

# CONSTRAINTS
# A stage that edits the netlist first reads the constraints after its edit.
if {![info exists defer_constraints]} {
    read_modes
}
