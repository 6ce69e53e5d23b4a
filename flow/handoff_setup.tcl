set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set handoff_dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)

source flow/checks.tcl

# LIBRARIES
# The SRAMs have a typical view only, so every corner reads the same run-time copy beside its own
# standard cells.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
        read_liberty -corner $corner $view
    }
}

# LAYOUT
read_db $::env(DB_IN)

# PARASITICS
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::handoff_dir/${::design}_$corner.spef
    }
}
read_parasitics
