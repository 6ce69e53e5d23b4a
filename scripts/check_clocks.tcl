source scripts/routed_design.tcl

# LIMITS
# The specification's insertion delay and skew for each clock, in ns.
set limits {
    core_clk  {3.5 0.7}
    lane_clk0 {3.0 0.5}
    lane_clk1 {3.0 0.5}
    lane_clk2 {3.0 0.5}
    lane_clk3 {3.0 0.5}
}

# SINKS
# The registers that the clock reaches under the mode's case analysis, and for core_clk the SRAMs'
# clock pins as well. A register that no clock reaches fails the check. A macro clock pin that a tie
# cell holds low (port 1 of the banks) is no sink.
proc tied_off {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# The number of macro clock pins comes from the design: a port's clock must run exactly when its chip
# select is not tied off, and a port that breaks the rule fails the check.
set macro_pins {}
set used_ports 0
set mismatched {}
foreach cell [get_cells -hierarchical *] {
    if {![string match sky130_sram_* [get_property $cell ref_name]]} {
        continue
    }
    foreach port {0 1} {
        set pin [get_pins -quiet [get_full_name $cell]/clk$port]
        set select [get_pins -quiet [get_full_name $cell]/csb$port]
        set running [expr {$pin ne "" && ![tied_off $pin]}]
        set used [expr {$select ne "" && ![tied_off $select]}]
        if {$running} {
            lappend macro_pins $pin
        }
        incr used_ports $used
        if {$running != $used} {
            lappend mismatched "[get_full_name $cell]/clk$port [expr {$running ? "runs" : "is tied off"}] while csb$port is [expr {$used ? "driven" : "tied off"}]"
        }
    }
}
if {![llength $macro_pins]} {
    error "clocks: no SRAM clock pin is driven"
}

# INSERTION AND SKEW
# Insertion is the latest late arrival of the rising edge at a sink, and skew the latest less the
# earliest late arrival, at each corner. The latest late arrival less the earliest early one, which
# adds the derates on both sides without crediting the shared trunk, is listed beside it.
set failures 0
set checks 0
set rows {}
set macro_arrivals {}
foreach corner {slow fast} {
    dict for {clock limit} $limits {
        lassign $limit insertion_limit skew_limit
        set candidates [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        if {$clock eq "core_clk"} {
            set candidates [concat $candidates $macro_pins]
        }
        set sinks {}
        set latest {0 ""}
        set earliest_late 1e9
        set earliest_early 1e9
        foreach pin $candidates {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name]} {
                continue
            }
            lassign [pin_arrival $pin $clock $corner] early late
            if {$early eq "" || $late eq ""} {
                set clocked 0
                foreach other [dict keys $limits] {
                    if {[llength [pin_arrival $pin $other $corner]]} {
                        set clocked 1
                    }
                }
                if {!$clocked || [lsearch -exact $macro_pins $pin] >= 0} {
                    error "clocks: no arrival of $clock at $name at the $corner corner"
                }
                continue
            }
            dict set sinks $name $late
            if {$late > [lindex $latest 0]} {
                set latest [list $late $name]
            }
            set earliest_early [expr {min($earliest_early, $early)}]
            if {$late < $earliest_late} {
                set earliest_late $late
                set earliest_name $name
            }
        }
        if {![dict size $sinks]} {
            error "clocks: $clock reaches no register at the $corner corner"
        }
        set insertion [lindex $latest 0]
        set skew [expr {$insertion - $earliest_late}]
        set derated [expr {$insertion - $earliest_early}]
        set pass [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
        incr checks
        if {!$pass} {
            incr failures
        }
        lappend rows [format "%-9s %-4s %5d %9.3f %7.3f %7.3f   %3.1f / %3.1f  %s" $clock $corner [dict size $sinks] \
            $insertion $skew $derated $insertion_limit $skew_limit [expr {$pass ? "PASS" : "FAIL"}]]
        lappend rows [format "          latest %s, earliest %s" [lindex $latest 1] $earliest_name]

        # The SRAM clock pins, behind their own clock gates from release 2.2 on, also get a row of
        # their own against core_clk's limits: their latest arrival, and the largest skew between one
        # of them and any core_clk register.
        if {$clock eq "core_clk"} {
            set macro_latest {0 ""}
            set macro_earliest {1e9 ""}
            foreach pin $macro_pins {
                set name [get_full_name $pin]
                set late [dict get $sinks $name]
                dict set macro_arrivals $name $corner $late
                if {$late > [lindex $macro_latest 0]} {
                    set macro_latest [list $late $name]
                }
                if {$late < [lindex $macro_earliest 0]} {
                    set macro_earliest [list $late $name]
                }
            }
            set registers [dict remove $sinks {*}[lmap pin $macro_pins {get_full_name $pin}]]
            set first_register [tcl::mathfunc::min {*}[dict values $registers]]
            set last_register [tcl::mathfunc::max {*}[dict values $registers]]
            set macro_skew [expr {max([lindex $macro_latest 0] - $first_register, $last_register - [lindex $macro_earliest 0])}]
            incr checks
            set macro_pass [expr {[lindex $macro_latest 0] <= $insertion_limit && $macro_skew <= $skew_limit}]
            if {!$macro_pass} {
                incr failures
            }
            lappend rows [format "%-9s %-4s %5d %9.3f %7.3f %7s   %3.1f / %3.1f  %s" "  macros" $corner [llength $macro_pins] \
                [lindex $macro_latest 0] $macro_skew - $insertion_limit $skew_limit [expr {$macro_pass ? "PASS" : "FAIL"}]]
            lappend rows [format "          latest %s, earliest %s, skew against core_clk's registers" \
                [lindex $macro_latest 1] [lindex $macro_earliest 1]]
        }
    }
}

puts "design $::env(ROUTED_DEF), parasitics $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
puts "clock     corner sinks insertion  skew  derated  limits     verdict"
puts [join $rows "\n"]

# MACRO CLOCK PINS
puts ""
puts [format "%-42s %-64s %7s %7s" "SRAM clock pin" "driven by" slow fast]
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    puts [format "%-42s %-64s %7.3f %7.3f" $name \
        "[get_full_name $driver_cell] ([get_property $driver_cell ref_name])" \
        [dict get $macro_arrivals $name slow] [dict get $macro_arrivals $name fast]]
}
foreach item $mismatched {
    puts "FAIL  $item"
}
if {$failures || [llength $mismatched]} {
    puts "CLOCK CHECK FAIL: $failures of $checks clock and corner checks, [llength $mismatched] of $used_ports SRAM ports in use with a clock against their select"
    exit 1
}
puts "CLOCK CHECK PASS"
