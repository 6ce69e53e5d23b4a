foreach name {CROSSING_MODE CROSSING_REPORT} {
    if {![info exists ::env($name)]} {
        error "crossing paths: $name is not set"
    }
}
set mode $::env(CROSSING_MODE)
if {$mode ni {func shift}} {
    error "crossing paths: CROSSING_MODE is neither func nor shift"
}
set ::env(FLOW_SDC) [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]/$mode.sdc
source scripts/routed_design.tcl
set corner $::env(ROUTED_CORNER)

# STORAGE READ PATHS
# The worst path of the class, then each lane's worst, stage by stage with slews, loads and fanout.
set report [open $::env(CROSSING_REPORT) w]
puts $report "layout $::env(ROUTED_DEF) mode $mode corner $corner"
set fields {slew cap input_pins fanout}

set starts [get_cells -quiet u_lane_rx*.storage*]
set ends [get_cells -quiet u_lane_rx*.head_word*]
if {![llength $starts] || ![llength $ends]} {
    error "crossing paths: no storage or head register cells in the layout"
}
with_output_to_variable text {
    report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded \
        -fields $fields -digits 3 -scene $corner
}
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "crossing paths: no timed storage read path at $corner"
}
puts $report $text

foreach lane {0 1 2 3} {
    with_output_to_variable text {
        report_checks -path_delay max -from [get_cells u_lane_rx$lane.storage*] \
            -to [get_cells u_lane_rx$lane.head_word*] -format full_clock_expanded \
            -fields $fields -digits 3 -scene $corner
    }
    if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        error "crossing paths: no timed storage read path in lane $lane at $corner"
    }
    puts $report "lane $lane worst slack $slack"
    puts $report $text
}

# SYNCHRONIZER SETTLING
# The setup slack from each first stage to its second stage's D is the time that the first stage has
# to settle, wire and clock skew included. The scan path into SCD is left out, since it is not
# selected in func.
set sides {
    core {u_write_gray_sync u_overflow_sync u_reset_seen_sync}
    lane {u_read_gray_sync u_lane_reset_sync}
}
foreach {side blocks} $sides {
    set firsts [get_cells -quiet [lmap block $blocks {string cat u_lane_rx*. $block .meta*}]]
    set seconds [get_cells -quiet [lmap block $blocks {string cat u_lane_rx*. $block .sync*}]]
    if {![llength $firsts] || [llength $firsts] != [llength $seconds]} {
        error "crossing paths: [llength $firsts] first and [llength $seconds] second stages on the $side side"
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $seconds] {
        if {[string match */D [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
    with_output_to_variable text {
        report_checks -path_delay max -from $firsts -to $data_pins -format end -digits 3 -scene $corner
    }
    if {![regexp {\n(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)} $text -> endpoint slack]} {
        error "crossing paths: no timed synchronizer path on the $side side at $corner"
    }
    puts $report "synchronizers $side [llength $firsts] worst settling $slack at $endpoint"
}
close $report
