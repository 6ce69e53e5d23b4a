set modes {func shift}
set corners {slow fast}
set signoff_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set gap_limit_ps 5.0

if {![info exists ::env(TIMER_DIR)] || ![file isdirectory $::env(TIMER_DIR)]} {
    puts "TIMER GAP FAIL: TIMER_DIR names no folder"
    exit 1
}
set directory $::env(TIMER_DIR)

# ONE MODE AND CORNER
# Under the router's timer, with TIMER_MODE and TIMER_CORNER set, the script times the layout
# TIMER_DB on the parasitics TIMER_SPEF and writes the worst setup and hold slack, the endpoints
# under the ECO margins and the two worst paths.
if {[info exists ::env(TIMER_MODE)]} {
    source eco/corner_timing.tcl
    set mode $::env(TIMER_MODE)
    set corner $::env(TIMER_CORNER)
    if {$mode ni $modes} {
        error "timer gap: mode $mode is neither func nor shift"
    }
    load_corner $::env(TIMER_DB) $corner [list $mode] $::env(TIMER_SPEF)
    set scene [scene_name $mode $corner]

    set channel [open $directory/${mode}_$corner.tsv w]
    foreach {check delay margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
        set worst [worst_path $scene $delay]
        if {![llength $worst]} {
            error "timer gap: no $check path in $mode at the $corner corner"
        }
        puts $channel [join [list $check {*}$worst] "\t"]
        puts $channel [join [list ${check}_under [llength [endpoints_under $scene $delay $margin]] $margin] "\t"]
        report_checks -path_delay $delay -corner $scene -format full_clock_expanded -fields {slew cap fanout} \
            -digits 4 >> $directory/${mode}_${corner}_paths.txt
    }
    close $channel
    exit
}

# GAP TABLE
# In plain tclsh the script joins the four sessions and sets each figure beside the sign-off's
# from its report.json. A gap over the limit, or a figure missing on either side, fails.
package require json
if {![info exists ::env(SIGNOFF_REPORT)] || ![file exists $::env(SIGNOFF_REPORT)]} {
    puts "TIMER GAP FAIL: SIGNOFF_REPORT names no sign-off report"
    exit 1
}
set channel [open $::env(SIGNOFF_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]

set failures {}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set file $directory/${mode}_$corner.tsv
        set ours {}
        if {[file exists $file]} {
            set channel [open $file]
            foreach line [split [string trim [read $channel]] "\n"] {
                set fields [split $line "\t"]
                dict set ours [lindex $fields 0] [lrange $fields 1 end]
            }
            close $channel
        }
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_[dict get $signoff_corners $corner]_ns
            set signoff [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
            set timer [expr {[dict exists $ours $check] ? [lindex [dict get $ours $check] 0] : ""}]
            set endpoint [expr {[dict exists $ours $check] ? [lindex [dict get $ours $check] 1] : ""}]
            if {![string is double -strict $signoff] || ![string is double -strict $timer]} {
                lappend failures "$check $mode $corner: [expr {$timer eq {} ? {no figure from the timer} : {no sign-off figure}}]"
                lappend rows [format "%-5s %-5s %-4s %9s %9s %8s  %s" $check $mode $corner \
                    [expr {$timer eq "" ? "-" : $timer}] [expr {$signoff eq "" ? "-" : $signoff}] - $endpoint]
                continue
            }
            set gap [expr {1000.0 * ($timer - $signoff)}]
            if {abs($gap) > $gap_limit_ps} {
                lappend failures [format "%s %s %s: %+.1f ps" $check $mode $corner $gap]
            }
            lappend rows [format "%-5s %-5s %-4s %9.4f %9.4f %+8.1f  %s" $check $mode $corner $timer $signoff $gap $endpoint]
        }
    }
}

puts [format "%-5s %-5s %-4s %9s %9s %8s  %s" check mode corn timer signoff "gap ps" "timer's worst endpoint"]
puts [join $rows "\n"]
if {[llength $failures]} {
    puts "TIMER GAP FAIL: [llength $failures] of 8 figures differ by over $gap_limit_ps ps or are missing: [join $failures {; }]"
    exit 1
}
puts "TIMER GAP PASS: every figure within $gap_limit_ps ps of the sign-off's"
