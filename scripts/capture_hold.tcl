if {![info exists ::env(CAPTURE_DIR)] || ![file isdirectory $::env(CAPTURE_DIR)]} {
    error "capture hold: CAPTURE_DIR names no folder"
}
set directory $::env(CAPTURE_DIR)

# JOINED TABLE
# The timer measures one corner a session. Run in plain tclsh, without ROUTED_CORNER, the script
# joins the two corners' rows into one table.
if {![info exists ::env(ROUTED_CORNER)]} {
    set rows {}
    set arrivals {}
    set parasitics {}
    foreach corner {fast slow} {
        set file $directory/$corner.tsv
        if {![file exists $file]} {
            puts "CAPTURE HOLD FAIL: no rows for the $corner corner in $file"
            exit 1
        }
        set channel [open $file]
        foreach line [split [string trim [read $channel]] "\n"] {
            set fields [split $line "\t"]
            switch [lindex $fields 0] {
                class {
                    lassign $fields - name hidden endpoints worst start end negative
                    dict set rows $name $corner [list $endpoints $worst $start $end $negative $hidden]
                }
                tree {
                    lassign $fields - tree count earliest latest
                    dict set arrivals $tree $corner [format "%d flops, %.3f to %.3f ns" $count $earliest $latest]
                }
                parasitics {
                    dict set parasitics $corner [lindex $fields 1]
                }
            }
        }
        close $channel
    }

    set lines {}
    lappend lines "Capture hold across the crossings of BOTTROP-VRE: mode shift with scan_en at 0, crossing hold"
    lappend lines "exceptions lifted, each corner in a session of its own. Layout $::env(ROUTED_DEF),"
    lappend lines "parasitics [dict get $parasitics slow] and [dict get $parasitics fast]."
    lappend lines ""
    lappend lines "Clock arrival at the flops, late, rising edge:"
    dict for {tree corners} $arrivals {
        lappend lines [format "  %-5s  ff %-36s ss %s" $tree [dict get $corners fast] [dict get $corners slow]]
    }
    lappend lines ""
    lappend lines [format "%-34s %6s %9s %9s %9s %6s  %s" class before endpoints "ff ns" "ss ns" below "worst path"]
    dict for {name corners} $rows {
        foreach corner {fast slow} {
            if {![dict exists $corners $corner]} {
                puts "CAPTURE HOLD FAIL: class $name has no row at the $corner corner"
                exit 1
            }
        }
        lassign [dict get $corners fast] endpoints fast_worst fast_start fast_end fast_negative before
        lassign [dict get $corners slow] - slow_worst slow_start slow_end slow_negative
        if {$endpoints == 0} {
            lappend lines [format "%-34s %6s %9d %9s %9s %6s  %s" $name $before 0 - - - "none found at either corner"]
            continue
        }
        set below [expr {max([llength $fast_negative], [llength $slow_negative])}]
        lappend lines [format "%-34s %6s %9d %9.3f %9.3f %6d  ff %s -> %s" $name $before $endpoints $fast_worst \
            $slow_worst $below $fast_start $fast_end]
        lappend lines [format "%-34s %6s %9s %9s %9s %6s  ss %s -> %s" "" "" "" "" "" "" $slow_start $slow_end]
    }
    lappend lines ""
    lappend lines "before: hold paths found before the exceptions were lifted, at ff"
    lappend lines "below: endpoints with negative hold slack, the larger count of the two corners"

    set channel [open $directory/capture_hold.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    puts "table written to $directory/capture_hold.txt"
    exit 0
}

# CAPTURE CYCLE
# Shift mode's single clock with scan_en at 0, so that every scan flop takes its functional D.
set ::env(FLOW_SDC) [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]/shift.sdc
source scripts/routed_design.tcl
set corner $::env(ROUTED_CORNER)
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set_case_analysis 0 [get_ports scan_en]

# CLOCK TREES
# A lane register hangs on its lane root behind the clock mux, every other register and the SRAMs on
# the core tree.
set tree {}
foreach lane {0 1 2 3} {
    set sinks [get_fanout -from [get_pins u_lane_clock_mux$lane.u_mux/X] -endpoints_only -only_cells]
    if {![llength $sinks]} {
        error "capture hold: no register on the lane $lane clock root"
    }
    foreach cell $sinks {
        dict set tree [get_full_name $cell] lane$lane
    }
}
foreach cell [all_registers -cells] {
    if {![dict exists $tree [get_full_name $cell]]} {
        dict set tree [get_full_name $cell] core
    }
}

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        continue
    }
    set late [lindex [pin_arrival $pin core_clk $corner] 1]
    if {$late eq ""} {
        error "capture hold: core_clk does not reach [get_full_name $pin]"
    }
    dict lappend arrivals [dict get $tree [get_full_name $cell]] $late
}

# CROSSING CLASSES
# Each crossing as the crossing constraints write it: the launching registers or ports, then the
# capturing registers, or every endpoint where that list is empty.
set classes {
    "write pointer into core"       {cells u_lane_rx*.write_gray*}      {u_lane_rx*.u_write_gray_sync.meta*}
    "storage into head word"        {cells u_lane_rx*.storage*}         {u_lane_rx*.head_word*}
    "read pointer into lane"        {cells u_lane_rx*.read_gray*}       {u_lane_rx*.u_read_gray_sync.meta*}
    "overflow toggle into core"     {cells u_lane_rx*.overflow_toggle*} {u_lane_rx*.u_overflow_sync.meta*}
    "lane reset into synchronizers" {ports lane_rst_n[*]}               {u_lane_rx*.u_lane_reset_sync.meta* u_lane_rx*.u_reset_seen_sync.meta*}
    "core reset through the bypass" {ports core_rst_n}                  {}
}

# An empty list where a pattern matches nothing, since the timer would take an empty -from as
# every start.
proc class_arguments {from to} {
    lassign $from kind pattern
    if {$kind eq "ports"} {
        set launch [get_ports -quiet $pattern]
    } else {
        set launch [get_cells -quiet $pattern]
    }
    if {![llength $launch]} {
        return {}
    }
    set arguments [list -from $launch]
    if {[llength $to]} {
        set capture [get_cells -quiet $to]
        if {![llength $capture]} {
            return {}
        }
        lappend arguments -to $capture
    }
    return $arguments
}

proc hold_ends {arguments} {
    if {![llength $arguments]} {
        return {}
    }
    find_timing_paths -path_delay min {*}$arguments -group_path_count 1000000 -endpoint_path_count 1
}

# Hold paths that the exceptions hide, counted before they are lifted.
set hidden {}
foreach {name from to} $classes {
    dict set hidden $name [llength [hold_ends [class_arguments $from $to]]]
}

# LIFTED EXCEPTIONS
# Each is taken back as the crossing constraints write it, the reset pins' from the pin alone, since
# a narrower -to leaves such an exception in place. The maximum delays stay. The reset pins get the
# earliest change that shift allows the other inputs, at the mean core_clk arrival, so that their
# paths have a hold check at all.
foreach {name from to} $classes {
    if {[lindex $from 0] eq "ports"} {
        set to {}
    }
    set arguments [class_arguments $from $to]
    if {[llength $arguments]} {
        unset_path_exceptions -hold {*}$arguments
    }
}
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports {core_rst_n lane_rst_n[*]}]

# HOLD SLACK
# For each class: endpoints, worst slack with its start and end, and the endpoints below zero.
proc summary {ends} {
    set endpoints {}
    set worst {{} {} {}}
    set negative {}
    foreach end $ends {
        set slack [get_property $end slack]
        set finish [get_full_name [get_property $end endpoint]]
        dict set endpoints $finish 1
        if {$slack < 0} {
            lappend negative $finish
        }
        if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] $finish]
        }
    }
    return [list [dict size $endpoints] {*}$worst [lsort -unique $negative]]
}

set rows {}
set tester_rows {}
set held {}
foreach {name from to} $classes {
    set ends [hold_ends [class_arguments $from $to]]
    dict set rows $name [summary $ends]
    if {[lindex $from 0] eq "ports"} {
        lappend tester_rows $name
    }
    foreach end $ends {
        dict set held [get_full_name [get_property $end endpoint]] 1
    }
}

# OTHER CROSSINGS
# Every hold path from a register on one tree to a register on another that no class above takes,
# grouped by register names without lane and bit numbers.
proc stem {name} {
    regsub {/[^/]*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    regsub {\$.*$} $name {} name
    regsub {^u_lane_rx\d} $name {u_lane_rx*} name
    return $name
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set other_ends {}
set still_hidden {}
foreach place [lsort -unique [dict values $tree]] {
    set starts {}
    set finishes {}
    dict for {cell where} $tree {
        if {$where eq $place} {
            lappend starts $cell
        } else {
            lappend finishes $cell
        }
    }
    set unnamed $starts
    foreach {name from to} $classes {
        lassign $from kind pattern
        if {$kind ne "cells"} {
            continue
        }
        set launch {}
        set rest {}
        foreach cell $unnamed {
            if {[string match $pattern $cell]} {
                lappend launch $cell
            } else {
                lappend rest $cell
            }
        }
        set unnamed $rest
        set capture {}
        foreach cell $finishes {
            if {![matches $cell $to]} {
                lappend capture $cell
            }
        }
        if {[llength $launch] && [llength $capture]} {
            lappend other_ends {*}[hold_ends [list -from [get_cells $launch] -to [get_cells $capture]]]
        }
    }
    if {[llength $unnamed]} {
        lappend other_ends {*}[hold_ends [list -from [get_cells $unnamed] -to [get_cells $finishes]]]
    }

    # Every register that a path from this tree reaches in setup must now show a hold path too,
    # or an exception that no class takes back still hides it.
    foreach end $other_ends {
        dict set held [get_full_name [get_property $end endpoint]] 1
    }
    set setup_ends [find_timing_paths -path_delay max -from [get_cells $starts] -to [get_cells $finishes] \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $setup_ends {
        set finish [get_full_name [get_property $end endpoint]]
        if {![dict exists $held $finish]} {
            dict set still_hidden $finish 1
        }
    }
}

set groups {}
foreach end $other_ends {
    set key "[stem [get_full_name [get_property $end startpoint]]] to [stem [get_full_name [get_property $end endpoint]]]"
    dict lappend groups $key $end
}
dict for {key ends} $groups {
    dict set rows "other: $key" [summary $ends]
    dict set hidden "other: $key" -
}
if {![dict size $groups]} {
    dict set rows "other crossings" {0 {} {} {} {}}
    dict set hidden "other crossings" -
}

# MASKING
# Synchronizer first stages are masked in capture by rule. Any other register endpoint of a
# crossing that misses hold would need a mask beyond that rule, which the integration notes
# (Modes and test pins) would have to give. The reset pins stay steady through capture, so their
# classes set a timing rule for the tester instead.
set matched 0
set empty {}
set unmasked {}
dict for {name result} $rows {
    incr matched [lindex $result 0]
    if {![string match other* $name] && [lindex $result 0] == 0} {
        lappend empty $name
    }
    if {$name in $tester_rows} {
        continue
    }
    foreach finish [lindex $result 4] {
        if {![string match *_sync.meta* $finish]} {
            lappend unmasked $finish
        }
    }
}

# ROWS
set channel [open $directory/$corner.tsv w]
dict for {name result} $rows {
    lassign $result endpoints worst start finish negative
    puts $channel [join [list class $name [dict get $hidden $name] $endpoints $worst $start $finish $negative] "\t"]
}
dict for {place values} $arrivals {
    puts $channel [join [list tree $place [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] "\t"]
}
puts $channel [join [list parasitics $::env(SPEF_[string toupper $corner])] "\t"]
close $channel

puts "corner [dict get $corner_names $corner], parasitics $::env(SPEF_[string toupper $corner])"
dict for {place values} $arrivals {
    puts [format "clock arrival on the %s tree: %d flops, %.3f to %.3f ns" $place [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-50s %6s %9s %9s  %s" class hidden endpoints "slack ns" "worst path"]
dict for {name result} $rows {
    lassign $result endpoints worst start finish negative
    puts [format "%-50s %6s %9d %9s  %s -> %s" $name [dict get $hidden $name] $endpoints \
        [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $start $finish]
    foreach pin $negative {
        puts "    below zero: $pin"
    }
}

if {!$matched} {
    puts "CAPTURE HOLD FAIL: no crossing path matched at the $corner corner"
    exit 1
}
if {[llength $empty]} {
    puts "CAPTURE HOLD FAIL: no path in [join $empty {, }] at the $corner corner"
    exit 1
}
if {[dict size $still_hidden]} {
    puts "CAPTURE HOLD FAIL: [dict size $still_hidden] crossing endpoints keep a hold exception that no class takes back: [join [lrange [dict keys $still_hidden] 0 4] { }]"
    exit 1
}
if {[llength $unmasked]} {
    puts "CAPTURE HOLD FAIL: [llength $unmasked] crossing endpoints outside the synchronizer first stages miss hold at the $corner corner"
    exit 1
}
puts "CAPTURE HOLD PASS at the $corner corner"
