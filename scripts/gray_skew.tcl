source scripts/routed_design.tcl
if {![info exists ::env(GRAY_REPORT)]} {
    error "gray skew: GRAY_REPORT names no file"
}

# LIMITS
# The specification's limits for every Gray pointer bus, in ns, at both corners.
set spread_limit 0.8
set longest_limit 5.0

# BUSES
# Each bus is a lane's write pointer into the core-side synchronizer, or its read pointer into the
# lane-side one. Every bit must come straight from its pointer register, through buffers at most.
proc is_buffer {cell} {
    regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [get_property $cell ref_name]
}

proc launch_pin {pin} {
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![is_buffer $cell]} {
            return $driver
        }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

proc clock_of {pin corner} {
    foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
        if {[llength [pin_arrival $pin $clock $corner]]} {
            return $clock
        }
    }
    error "gray skew: no clock reaches [get_full_name $pin]"
}

# ARRIVALS
# For each bit: the data delay from the launch register's clock pin to the synchronizer's D pin,
# which the specification bounds by the longest-bit limit, and the arrival at D less the arrival of
# the capture clock at the synchronizer, whose spread over the bus is the skew that the first stage
# sees. Late arrivals at each corner, the later of a rising and a falling bit.
set rows {}
set details {}
set failures 0
foreach lane {0 1 2 3} {
    foreach {bus register sync} {write write_gray u_write_gray_sync read read_gray u_read_gray_sync} {
        set captures {}
        foreach cell [get_cells u_lane_rx$lane.$sync.meta*] {
            if {[regexp {\.meta\[(\d+)\]} [get_full_name $cell] -> bit]} {
                dict set captures $bit $cell
            }
        }
        if {[lsort -integer [dict keys $captures]] ne {0 1 2 3 4 5}} {
            error "gray skew: lane $lane $bus pointer has synchronizer bits [lsort -integer [dict keys $captures]]"
        }
        foreach corner {slow fast} {
            set longest 0.0
            set relative {}
            dict for {bit cell} $captures {
                set data_pin [get_pins [get_full_name $cell]/D]
                set capture_clock_pin [get_pins [get_full_name $cell]/CLK]
                set source [launch_pin $data_pin]
                set source_cell [expr {$source eq "" ? "" : [get_full_name [get_cells -of_objects $source]]}]
                if {![string match "u_lane_rx$lane.$register\\\[$bit\\\]*" $source_cell]} {
                    error "gray skew: [get_full_name $data_pin] is driven by [expr {$source_cell eq {} ? {logic} : $source_cell}], not by $register\[$bit\]"
                }
                set launch_clock_pin [get_pins $source_cell/CLK]
                set launch_clock [clock_of $launch_clock_pin $corner]
                set capture_clock [clock_of $capture_clock_pin $corner]
                set launch [lindex [pin_arrival $launch_clock_pin $launch_clock $corner] 1]
                set capture [lindex [pin_arrival $capture_clock_pin $capture_clock $corner] 1]
                lassign [pin_arrival $data_pin $launch_clock $corner] rise_early rise_late fall_early fall_late
                set late [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact [list $rise_late $fall_late] ""]]
                if {$launch eq "" || $capture eq "" || $late eq ""} {
                    error "gray skew: no arrival at a pin of lane $lane $bus bit $bit at the $corner corner"
                }
                set data [expr {$late - $launch}]
                set longest [expr {max($longest, $data)}]
                dict set relative $bit [expr {$late - $capture}]
                lappend details [format "lane %d %-5s bit %d %-4s launch %6.3f data %6.3f capture %6.3f relative %6.3f" \
                    $lane $bus $bit $corner $launch $data $capture [dict get $relative $bit]]
            }
            set spread [expr {[tcl::mathfunc::max {*}[dict values $relative]] - [tcl::mathfunc::min {*}[dict values $relative]]}]
            set pass [expr {$spread <= $spread_limit && $longest <= $longest_limit}]
            if {!$pass} {
                incr failures
            }
            lappend rows [format "%4d  %-5s  %-4s  %4d  %10.3f  %9.3f  %s" $lane $bus $corner [dict size $captures] \
                $longest $spread [expr {$pass ? "PASS" : "FAIL"}]]
        }
    }
}

# TABLE
set channel [open $::env(GRAY_REPORT) w]
puts $channel "Gray pointer skew of BOTTROP-VRE from the routed layout $::env(ROUTED_DEF)"
puts $channel "with extracted parasitics $::env(SPEF_SLOW) (slow) and $::env(SPEF_FAST) (fast)."
puts $channel "longest: data delay of a bit from its pointer register's clock pin to the synchronizer, limit $longest_limit ns"
puts $channel "spread: bit arrivals at the synchronizer less its clock arrival, largest minus smallest, limit $spread_limit ns"
puts $channel ""
puts $channel "lane  bus    corner  bits  longest_ns  spread_ns  verdict"
puts $channel [join $rows "\n"]
close $channel

puts [join $details "\n"]
puts ""
puts "lane  bus    corner  bits  longest_ns  spread_ns  verdict"
puts [join $rows "\n"]
puts "table written to $::env(GRAY_REPORT)"
if {$failures} {
    puts "GRAY SKEW FAIL: $failures of [llength $rows] buses and corners"
    exit 1
}
puts "GRAY SKEW PASS"
