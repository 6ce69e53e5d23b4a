if {![info exists ::env(CLOSURE_DIR)] || ![file isdirectory $::env(CLOSURE_DIR)]} {
    error "closure table: CLOSURE_DIR names no folder"
}
set directory $::env(CLOSURE_DIR)
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set classes {
    "crossing bound"
    "bank read, half cycle"
    "map read, half cycle"
    "map register to rotate"
    "macro inputs"
    "core register to register"
    "lane register to register"
    "clock gate enables"
    "memory clock gate enables"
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
set ::env(FLOW_SDC) [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]/$mode.sdc
set corner $::env(ROUTED_CORNER)
if {[info exists ::env(STAGE_DB)]} {
    source scripts/stage_design.tcl
    set parasitics "estimated from the placement of $::env(STAGE_DB)"
} else {
    source scripts/routed_design.tcl
    set parasitics $::env(SPEF_[string toupper $corner])
}

source scripts/path_classes.tcl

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
puts $channel [join [list parasitics $parasitics] "\t"]
close $channel

puts "mode $mode, corner [dict get $corner_names $corner], parasitics $parasitics, derates as the SDC sets them"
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
