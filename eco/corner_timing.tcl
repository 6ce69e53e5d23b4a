source flow/checks.tcl

# ONE CORNER A SESSION
# The port budgets take a reference pin, the register nearest the mean clock arrival, when the
# constraints are read. With several corners loaded that register is chosen against all of them,
# so each corner is timed in a session of its own, as the sign-off does. The parasitics go in
# before the constraints, so that the choice is made on extracted wires, and again after them,
# so that the port loads reach nets the timer has already reduced.
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set mode_constraints {func FLOW_SDC shift SCAN_SDC}

proc scene_name {mode corner} {
    expr {$mode eq "func" ? $corner : "shift_$corner"}
}

proc load_corner {database corner modes spef} {
    foreach name {VIEWS_DIR FLOW_SDC SCAN_SDC} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            error "corner timing: $name is not set or names nothing"
        }
    }
    foreach file [list $database $spef] {
        if {![file exists $file]} {
            error "corner timing: $file does not exist"
        }
    }
    if {![dict exists $::corner_libraries $corner]} {
        error "corner timing: corner $corner is neither slow nor fast"
    }

    # LIBRARIES
    set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $::corner_libraries $corner]]
    foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
        lappend libraries $view
    }
    set first [lindex $modes 0]
    set_mode $first
    define_corners [scene_name $first $corner]
    foreach library $libraries {
        read_liberty -corner [scene_name $first $corner] $library
    }
    read_db $database

    # CONSTRAINTS
    set ::clock_tree_built 1
    foreach mode $modes {
        set scene [scene_name $mode $corner]
        set_mode $mode
        if {$mode ne $first} {
            define_scene $scene -mode $mode -liberty $libraries
        }
        read_spef -corner $scene $spef
        read_constraints $::env([dict get $::mode_constraints $mode])
        set_propagated_clock [all_clocks]
    }
    foreach mode $modes {
        read_spef -corner [scene_name $mode $corner] $spef
    }
    set_mode $first
    check_annotation
}

# Every net that drives a pin must have parasitics. Drivers with nothing on their net, as the
# SRAMs' unused outputs and the request word's reserved bits, are left out.
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $name]
        set driver [get_pins -quiet $pattern]
        if {$driver eq ""} {
            set driver [get_ports -quiet $pattern]
        }
        if {$driver eq ""} {
            lappend missing $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "corner timing: [llength $missing] driven nets have no parasitics, the first at [lindex $missing 0]"
    }
}

# WORST SLACK
# Over every path group, recovery and removal included: {slack endpoint}, or {} with no path.
proc worst_path {scene delay} {
    with_output_to_variable ends [list report_checks -path_delay $delay -corner $scene -format end \
        -group_path_count 1 -digits 6]
    set worst {}
    foreach line [split $ends "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> endpoint slack]
                && (![llength $worst] || $slack < [lindex $worst 0])} {
            set worst [list $slack $endpoint]
        }
    }
    return $worst
}

# Endpoints under a margin, each counted once over its path groups.
proc endpoints_under {scene delay margin} {
    with_output_to_variable ends [list report_checks -path_delay $delay -corner $scene -format end \
        -group_path_count 1000000 -slack_max $margin]
    set endpoints {}
    foreach line [split $ends "\n"] {
        if {[regexp {^(\S+)\s.*\((?:VIOLATED|MET)\)$} $line -> endpoint]} {
            dict set endpoints $endpoint 1
        }
    }
    dict keys $endpoints
}
