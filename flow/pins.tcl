source flow/setup.tcl

# PIN ORDER
# Rows of the table give edge, group and port, west to east on the south edge and south to north on the
# side edges. A bus range is taken bit by bit in the order it is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(PIN_ORDER) r]
gets $channel
set order {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] edge group port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend order $edge $group "$bus\[$bit\]"
        }
    } else {
        lappend order $edge $group $port
    }
}
close $channel

set listed {}
foreach {edge group port} $order {
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins: $port of the pin order is no port of the design"
    }
    lappend listed $port
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "pins: [$bterm getName] is missing from the pin order"
    }
}

# PLACES
# Pins sit on the routing tracks, one pitch apart, with a wider gap between groups. The south edge is
# centred on the die, the scan pins at a fixed share of the die height.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch $::env(PIN_PITCH)
set group_gap $::env(PIN_GROUP_GAP)
set layer(south) met2
set layer(west) met3
set layer(east) met3

proc track_position {layer_name position direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {double($best) / $dbu}]
}

foreach edge {south west east} {
    set span 0.0
    set previous ""
    set pins {}
    foreach {pin_edge group port} $order {
        if {$pin_edge ne $edge} {
            continue
        }
        if {$previous ne "" && $group ne $previous} {
            set span [expr {$span + $group_gap}]
        } elseif {$previous ne ""} {
            set span [expr {$span + $pitch}]
        }
        lappend pins $port $span
        set previous $group
    }
    if {$edge eq "south"} {
        set start [expr {($die_width - $span) / 2}]
    } else {
        set start [expr {$::env(SCAN_PIN_HEIGHT) * $die_height - $span / 2}]
    }
    foreach {port offset} $pins {
        switch $edge {
            south {
                set location [list [track_position $layer($edge) [expr {$start + $offset}] x] 0]
            }
            west {
                set location [list 0 [track_position $layer($edge) [expr {$start + $offset}] y]]
            }
            east {
                set location [list $die_width [track_position $layer($edge) [expr {$start + $offset}] y]]
            }
        }
        place_pin -pin_name $port -layer $layer($edge) -location $location -force_to_die_boundary
    }
    puts [format "pins: %d on the %s edge over %.1f um" [expr {[llength $pins] / 2}] $edge $span]
}

save_stage 3_pins
