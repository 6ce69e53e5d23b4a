# CORNERS
# ROUTED_CORNER loads one corner alone, as the sign-off times each corner in a session of its own.
set routed_corners {slow fast}
if {[info exists ::env(ROUTED_CORNER)]} {
    set routed_corners $::env(ROUTED_CORNER)
}
set corner_libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
foreach corner $routed_corners {
    if {![dict exists $corner_libraries $corner]} {
        error "routed design: corner $corner is neither slow nor fast"
    }
}

foreach name [list ROUTED_DEF FLOW_SDC VIEWS_DIR {*}[lmap corner $routed_corners {string cat SPEF_ [string toupper $corner]}]] {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "routed design: $name is not set or names no file"
    }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The SRAMs have a typical view only, so both corners read the same run-time copy.
define_corners {*}$routed_corners
foreach corner $routed_corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]
    foreach view [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]] {
        read_liberty -corner $corner $view
    }
}

# LAYOUT
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# PARASITICS
# Every net that drives a pin must be annotated at each corner. Drivers with nothing on their net,
# as the SRAMs' unused outputs, are left out.
foreach corner $routed_corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
    if {$missing} {
        error "routed design: $missing driven nets have no parasitics at the $corner corner"
    }
}

# CONSTRAINTS
# Read after the parasitics, because the port budgets take their reference pin from the clock
# arrivals at the time the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Early and late arrival of the named clock's rising edge at a pin, for a rise and a fall of the pin,
# at one corner. Returns {rise_early rise_late fall_early fall_late}, with "" where there is none.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    set values {}
    if {[regexp {^([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} \
            [string range $text [expr {$at + [string length $head]}] end] -> rise_early rise_late fall_early fall_late]} {
        foreach value [list $rise_early $rise_late $fall_early $fall_late] {
            lappend values [expr {$value eq "---" ? "" : $value}]
        }
    }
    return $values
}
