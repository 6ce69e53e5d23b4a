# CONSTRAINTS
# Any warning while the constraints are read fails the stage, so that a name or an exception that
# matches nothing stops the flow.
proc read_constraints {sdc} {
    with_output_to_variable text [list read_sdc $sdc]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        error "constraints: $sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc timed_from_port {name} {
    expr {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0}
}

proc timed_to_pin {name} {
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_pins $name]
    }
    expr {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0}
}

proc held_by_tie_cell {name} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match *__conb_* [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

# check_setup counts an endpoint or an input that only a set_max_delay times as unconstrained, and a
# tied-off macro clock as unclocked. Each such item is looked up before it is let pass. Anything else
# that check_setup reports fails the stage.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    set kind ""
    set failures {}
    set passed 0
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.?$} $line -> kind]} {
            continue
        }
        if {![regexp {^\s+(\S.*)$} $line -> name] || $kind eq ""} {
            lappend failures "unread line: $line"
            continue
        }
        set name [string trim $name]
        if {[regexp {input ports? missing set_input_delay} $kind] && [timed_from_port $name]} {
            incr passed
        } elseif {[regexp {unconstrained endpoints?} $kind] && [timed_to_pin $name]} {
            incr passed
        } elseif {[regexp {unclocked register/latch pins?} $kind] && [held_by_tie_cell $name]} {
            incr passed
        } else {
            lappend failures "$kind: $name"
        }
    }
    puts "constraints: $passed items of check_setup are timed by set_max_delay or tied off"
    if {[llength $failures]} {
        puts [join $failures "\n"]
        error "constraints: check_setup found [llength $failures] faults, the first: [lindex $failures 0]"
    }
}

# MACROS
# Every macro is placed and fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        error "macros: the design has no macros"
    }
    set boxes {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "macros: $name is [$inst getPlacementStatus], not FIRM"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name at ($x, $y) is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    puts "macros: [llength $macros] placed, fixed, inside the core and apart"
}

# SUPPLIES
# Every supply pin of every instance sits on a supply net of its own kind.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are not on a supply net, the first: [lindex $open 0]"
    }
    puts "supplies: every supply pin is connected"
}

# STAGE RESULTS
proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# PLACEMENT REPORTS
# Cells by kind, area figures and the slow corner's setup slack for each path group.
proc report_placed_design {folder} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set kinds {}
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set kind macro
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {__tapvpwrvgnd} $name]} {
            set kind tap
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            switch -regexp -- $name {
                {__s(e)?df} { set kind scan_flop }
                {__(df|edf)} { set kind flop }
                {__(s)?dlclkp} { set kind clock_gate }
                {__(buf|clkbuf|dlygate|dlymetal)} { set kind buffer }
                {__(inv|clkinv)} { set kind inverter }
                {__conb} { set kind tie }
                default { set kind logic }
            }
        }
        dict incr kinds $kind
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    set channel [open $folder/placed_design.txt w]
    dict for {kind count} $kinds {
        puts $channel [format "cells %-12s %6d" $kind $count]
    }
    puts $channel [format "placed_cells %d" [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds macro] - [dict get $kinds tap]}]]
    puts $channel [format "cell_area_um2 %.0f" $cell_area]
    puts $channel [format "macro_area_um2 %.0f" $macro_area]
    puts $channel [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $channel [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $channel [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    puts $channel [format "utilization_without_taps_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    puts $channel [format "electrical_violations slew %d capacitance %d fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

    with_output_to_variable ends {report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -slack_max 0.0}
    set group ""
    set slacks {}
    foreach line [split $ends "\n"] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
            dict set slacks $group {}
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    with_output_to_variable worst {report_checks -path_delay max -corner slow -format end -group_path_count 1}
    foreach line [split $worst "\n"] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
            continue
        }
        if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> slack]} {
            set failing [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : {}}]
            puts $channel [format "setup_slow %-14s wns %7.3f tns %9.3f failing %d" $group $slack \
                [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}] [llength $failing]]
        }
    }
    close $channel
    puts [read [set channel [open $folder/placed_design.txt r]]]
    close $channel

    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $folder/setup_slow.txt
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $folder/hold_fast.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}
