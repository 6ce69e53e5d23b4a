if {![info exists ::env(CLOSURE_DIR)] || ![file isdirectory $::env(CLOSURE_DIR)]} {
    error "closure table: CLOSURE_DIR names no folder"
}
set directory $::env(CLOSURE_DIR)
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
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

# JOINED TABLE
# The timer measures one mode and corner a session. Run in plain tclsh, without ROUTED_CORNER, the
# script joins the four sessions into the table for the run record and a plain log.
if {![info exists ::env(ROUTED_CORNER)]} {
    set rows {}
    set overall {}
    set parasitics {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set file $directory/${mode}_$corner.tsv
            if {![file exists $file]} {
                puts "CLOSURE TABLE FAIL: no rows for $mode at the $corner corner in $file"
                exit 1
            }
            set channel [open $file]
            foreach line [split [string trim [read $channel]] "\n"] {
                set fields [lassign [split $line "\t"] kind name]
                if {$kind eq "class"} {
                    dict set rows $name $mode $corner $fields
                } elseif {$kind eq "overall"} {
                    dict set overall $mode $corner $name $fields
                } elseif {$kind eq "parasitics"} {
                    dict set parasitics $corner $name
                }
            }
            close $channel
        }
    }

    proc slack_text {value} {
        if {[string is double -strict $value]} {
            return [format %+.3f $value]
        }
        return $value
    }

    proc path_item {start end} {
        if {$start eq ""} {
            return "     -"
        }
        return "     - ``$start`` to ``$end``"
    }

    set source "layout $::env(ROUTED_DEF), parasitics [dict get $parasitics slow] and [dict get $parasitics fast]"
    set rst {}
    lappend rst ".. list-table:: Worst slack by path class (make closure, $source)"
    lappend rst "   :header-rows: 1"
    lappend rst ""
    foreach heading {"Path class" Mode Corner Endpoints "Setup (ns)" "Hold (ns)" "Worst setup path" "Worst hold path"} {
        lappend rst [expr {$heading eq "Path class" ? "   * - $heading" : "     - $heading"}]
    }
    set text {}
    lappend text "Worst slack by path class of BOTTROP-VRE, $source." ""
    lappend text [format "%-26s %-5s %-13s %9s %9s %9s  %s" class mode corner endpoints setup hold "worst setup path / worst hold path"]
    foreach name $classes {
        foreach mode {func shift} {
            foreach corner {slow fast} {
                if {![dict exists $rows $name $mode $corner]} {
                    puts "CLOSURE TABLE FAIL: class $name has no row in $mode at the $corner corner"
                    exit 1
                }
                lassign [dict get $rows $name $mode $corner] endpoints setup setup_start setup_end hold hold_start hold_end
                set corner_name [dict get $corner_names $corner]
                set setup_text [slack_text $setup]
                set hold_text [slack_text $hold]
                lappend rst "   * - $name" "     - $mode" "     - $corner_name" "     - $endpoints" \
                    "     - $setup_text" "     - $hold_text" \
                    [path_item $setup_start $setup_end] [path_item $hold_start $hold_end]
                lappend text [format "%-26s %-5s %-13s %9s %9s %9s  %s" $name $mode $corner_name $endpoints \
                    $setup_text $hold_text [expr {$setup_start eq "" ? "" : "$setup_start -> $setup_end"}]]
                if {$hold_start ne ""} {
                    lappend text [format "%-66s  %s" "" "$hold_start -> $hold_end"]
                }
            }
        }
    }
    lappend text "" "Overall worst slack, all timed endpoints:"
    dict for {mode corners} $overall {
        dict for {corner kinds} $corners {
            lassign [dict get $kinds setup] setup setup_end
            lassign [dict get $kinds hold] hold hold_end
            lappend text [format "  %-5s %-13s setup %+.3f ns at %s, hold %+.3f ns at %s" $mode \
                [dict get $corner_names $corner] $setup $setup_end $hold $hold_end]
        }
    }

    set channel [open $directory/closure.rst w]
    puts $channel [join $rst "\n"]
    close $channel
    set channel [open $directory/closure.txt w]
    puts $channel [join $text "\n"]
    close $channel
    puts [join $text "\n"]
    puts "tables written to $directory/closure.rst and $directory/closure.txt"
    exit 0
}

# MODE AND CORNER
set mode $::env(CLOSURE_MODE)
if {$mode ni {func shift}} {
    error "closure table: CLOSURE_MODE is neither func nor shift"
}
set ::env(FLOW_SDC) constraints/$mode.sdc
source scripts/routed_design.tcl
set corner $::env(ROUTED_CORNER)

# CLOCK TREES
# A lane register hangs on its lane root behind the clock mux, every other register and the SRAMs on
# the core tree, in both modes.
set tree {}
foreach lane {0 1 2 3} {
    set sinks [get_fanout -from [get_pins u_lane_clock_mux$lane.u_mux/X] -endpoints_only -only_cells]
    if {![llength $sinks]} {
        error "closure table: no register on the lane $lane clock root"
    }
    foreach cell $sinks {
        dict set tree [get_full_name $cell] lane$lane
    }
}
set macros {}
set core_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        lappend macros $name
    } elseif {![dict exists $tree $name]} {
        lappend core_registers $name
    }
    if {![dict exists $tree $name]} {
        dict set tree $name core
    }
}
set gates {}
foreach cell [get_cells *] {
    if {[string match *__sdlclkp_* [get_property $cell ref_name]]} {
        lappend gates [get_full_name $cell]
    }
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}
if {![llength $macros] || ![llength $core_registers] || ![llength $gates]} {
    error "closure table: found [llength $macros] SRAMs, [llength $core_registers] core registers and [llength $gates] clock gates"
}

# PORTS
set port_classes {
    {lane_data[*] lane_ctrl[*]}                                       "lane input"
    {req_data[*] req_valid slice_ready req_ready slice_data[*] slice_valid slice_last} "request and slice ports"
    {scan_in[*] scan_en scan_out[*]}                                  "scan ports"
    {core_rst_n lane_rst_n[*]}                                        "crossing bound"
}
set port_class {}
dict for {patterns name} $port_classes {
    foreach port [get_ports $patterns] {
        dict set port_class [get_full_name $port] $name
    }
}

# CLASSIFICATION
# Every path goes to exactly one class, in this order: asynchronous pin endpoints, ports, SRAM
# outputs, SRAM inputs, clock gate enables, then by the clock trees of its two registers.
proc path_class {end} {
    global asynchronous port_class macros gates tree
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
    set finish_cell [string range $finish 0 [expr {[string last / $finish] - 1}]]
    if {[dict exists $asynchronous $finish]} {
        return "recovery and removal"
    }
    foreach port [list $start $finish] cell [list $start_cell $finish_cell] {
        if {$cell eq ""} {
            return [expr {[dict exists $port_class $port] ? [dict get $port_class $port] : ""}]
        }
    }
    if {$start_cell in $macros} {
        return "macro read, half cycle"
    }
    if {$finish_cell in $macros} {
        return "macro inputs"
    }
    if {$finish_cell in $gates} {
        return "clock gate enables"
    }
    if {![dict exists $tree $start_cell] || ![dict exists $tree $finish_cell]} {
        return ""
    }
    set from [dict get $tree $start_cell]
    set to [dict get $tree $finish_cell]
    if {$from ne $to} {
        return "crossing bound"
    }
    return [expr {$from eq "core" ? "core register to register" : "lane register to register"}]
}

# CLASS QUERIES
# Where each class looks for its paths. A query finds the worst path of each endpoint among the
# paths it allows, and only paths that the classification puts in the class count, so that a class
# keeps its worst path even at an endpoint that another class also reaches.
set lane_registers [dict keys [dict filter $tree value lane*]]
set queries [dict create \
    "crossing bound" [list \
        [list -from [get_cells $lane_registers] -to [get_cells [concat $core_registers $macros]]] \
        [list -from [get_cells [concat $core_registers $macros]] -to [get_cells $lane_registers]] \
        [list -from [get_ports {lane_rst_n[*] core_rst_n}]]] \
    "macro read, half cycle" [list [list -from [get_cells $macros]]] \
    "macro inputs" [list [list -to [get_cells $macros]]] \
    "core register to register" [list [list -from [get_cells $core_registers] -to [get_cells $core_registers]]] \
    "lane register to register" [lmap lane {0 1 2 3} {
        set cells [get_cells [dict keys [dict filter $tree value lane$lane]]]
        list -from $cells -to $cells
    }] \
    "clock gate enables" [list [list -to [get_cells $gates]]] \
    "lane input" [list [list -from [get_ports {lane_data[*] lane_ctrl[*]}]]] \
    "request and slice ports" [list \
        [list -from [get_ports {req_data[*] req_valid slice_ready}]] \
        [list -to [get_ports {req_ready slice_data[*] slice_valid slice_last}]]] \
    "scan ports" [list [list -from [get_ports {scan_in[*] scan_en}]] [list -to [get_ports {scan_out[*]}]]] \
    "recovery and removal" [list [list -to [all_registers -async_pins]]]]

# EXCEPTED SIDES
# The crossing bounds have no hold check, by the crossing constraints' set_false_path -hold. In shift
# every asynchronous pin is driven from core_rst_n through the bypass, so removal has none either.
set excepted [list [list "crossing bound" hold]]
if {$mode eq "shift"} {
    lappend excepted [list "recovery and removal" hold]
}

# WORST PATHS
proc path_ends {delay arguments} {
    find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1000000 -endpoint_path_count 1
}

set rows {}
set failures {}
foreach name $classes {
    set endpoints {}
    set row [list setup {} hold {}]
    foreach {side delay} {setup max hold min} {
        set worst {}
        foreach arguments [dict get $queries $name] {
            foreach end [path_ends $delay $arguments] {
                if {[path_class $end] ne $name} {
                    continue
                }
                set finish [get_full_name [get_property $end endpoint]]
                dict set endpoints $finish 1
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] $finish]
                }
            }
        }
        if {![llength $worst]} {
            if {[list $name $side] in $excepted} {
                set worst {excepted {} {}}
            } else {
                lappend failures "$name has no $side path"
                set worst {none {} {}}
            }
        }
        dict set row $side $worst
    }
    dict set rows $name [list [dict size $endpoints] [dict get $row setup] [dict get $row hold]]
}

# COMPLETENESS
# The worst path of every timed endpoint must fall into a class, at both sides.
set overall {}
set unclassified {}
set timed {}
foreach {side delay} {setup max hold min} {
    set worst {}
    set ends [path_ends $delay {}]
    dict set timed $side [llength $ends]
    foreach end $ends {
        if {[path_class $end] eq ""} {
            lappend unclassified "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    dict set overall $side $worst
}
if {[llength $unclassified]} {
    lappend failures "[llength $unclassified] endpoints have a worst path of no class, first [lindex $unclassified 0]"
}

# ROWS
proc slack_text {value} {
    if {[string is double -strict $value]} {
        return [format %+.3f $value]
    }
    return $value
}

set channel [open $directory/${mode}_$corner.tsv w]
dict for {name row} $rows {
    lassign $row endpoints setup hold
    puts $channel [join [list class $name $endpoints {*}$setup {*}$hold] "\t"]
}
dict for {side worst} $overall {
    puts $channel [join [list overall $side {*}$worst] "\t"]
}
puts $channel [join [list parasitics $::env(SPEF_[string toupper $corner])] "\t"]
close $channel

puts "mode $mode, corner [dict get $corner_names $corner], parasitics $::env(SPEF_[string toupper $corner]), derates as the SDC sets them"
puts [format "%-26s %9s %9s %9s  %s" class endpoints setup hold "worst setup path / worst hold path"]
dict for {name row} $rows {
    lassign $row endpoints setup hold
    lassign $setup setup_slack setup_start setup_end
    lassign $hold hold_slack hold_start hold_end
    puts [format "%-26s %9d %9s %9s  %s" $name $endpoints [slack_text $setup_slack] [slack_text $hold_slack] \
        [expr {$setup_start eq "" ? "" : "$setup_start -> $setup_end"}]]
    if {$hold_start ne ""} {
        puts [format "%-57s  %s" "" "$hold_start -> $hold_end"]
    }
}
puts "worst paths of [dict get $timed setup] setup and [dict get $timed hold] hold endpoints classified, [llength $unclassified] without a class"
dict for {side worst} $overall {
    puts [format "overall worst %s slack %+.3f ns at %s" $side {*}$worst]
}
foreach path [lrange $unclassified 0 19] {
    puts "no class: $path"
}

if {[llength $failures]} {
    puts "CLOSURE TABLE FAIL in $mode at the $corner corner: [join $failures {; }]"
    exit 1
}
puts "CLOSURE TABLE DONE for $mode at the $corner corner"
