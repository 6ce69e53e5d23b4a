source flow/handoff_setup.tcl

# One corner a session, so that no view can take another corner's delays.
if {[llength $corners] != 1} {
    error "timing view: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# CONSTRAINTS
# The model would count the clock port's driving cell into every arc, and the timer has no command
# that removes a driving cell, so set_driving_cell is set aside while the functional constraints are
# read. The mode's own files stay the only source, with no hand-off copy to keep in step.
set ::clock_tree_built 1
set dropped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "timing view: set_driving_cell lines left out: $dropped_drivers"
set_propagated_clock [all_clocks]

# Loads set after the parasitics are timed wrongly until these are read again.
read_parasitics

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $::env(HANDOFF_LIB)
