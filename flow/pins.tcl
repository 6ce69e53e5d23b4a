source flow/setup.tcl

# PIN ORDER
# Rows of the table give edge, group and port, west to east on the south edge and south to north on the
# side edges. A bus range is taken bit by bit in the order it is written. The lane groups are not in the
# table, because they take their order from the PHY pin view.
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

# PHY PIN VIEW
# The PHY abuts the south edge with its west edge PHY_OFFSET_X from the die's west edge. Each pin shape
# on its north edge fixes the x and the layer of the lane pin opposite it. The view is parsed here and
# not read with read_lef, because a library read into the block's database would be written into the
# database of this and every later stage.
set channel [open $::env(PHY_VIEW) r]
set text [read $channel]
close $channel
set macros {}
set origin {0 0}
set height ""
set pin ""
set shape_block ""
set shapes {}
set number {(-?[0-9.]+)}
foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^MACRO (\S+)$} $line -> value]} {
        lappend macros $value
    } elseif {[regexp "^SIZE $number BY $number ;\$" $line -> width value]} {
        set height $value
    } elseif {[regexp "^ORIGIN $number $number ;\$" $line -> origin_x origin_y]} {
        set origin [list $origin_x $origin_y]
    } elseif {[regexp {^PIN (\S+)$} $line -> value]} {
        set pin $value
    } elseif {[regexp {^(PORT|OBS)$} $line -> value]} {
        set shape_block $value
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> value]} {
        set layer_name $value
    } elseif {[regexp "^RECT $number $number $number $number ;\$" $line -> x1 y1 x2 y2]} {
        if {$shape_block eq "PORT"} {
            dict lappend shapes $pin [list $layer_name $x1 $y1 $x2 $y2]
        }
    } elseif {$line eq "END"} {
        set shape_block ""
    } elseif {[regexp {^END (\S+)$} $line -> value]} {
        if {$value eq $pin} {
            set pin ""
        }
    } elseif {![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|SYMMETRY|DIRECTION|USE|SHAPE) .*;$} $line]} {
        error "pins: cannot read '$line' in $::env(PHY_VIEW)"
    }
}
if {[llength $macros] != 1 || $height eq ""} {
    error "pins: $::env(PHY_VIEW) must hold one macro with its size"
}

set lanes {}
dict for {port boxes} $shapes {
    set facing {}
    foreach box $boxes {
        lassign $box layer_name x1 y1 x2 y2
        if {abs($y2 + [lindex $origin 1] - $height) < 0.001} {
            lappend facing [list $layer_name [expr {$::env(PHY_OFFSET_X) + [lindex $origin 0] + ($x1 + $x2) / 2.0}]]
        }
    }
    if {[llength $facing] != 1} {
        error "pins: PHY pin $port has [llength $facing] shapes on the north edge, not one"
    }
    lassign [lindex $facing 0] layer_name x
    lappend lanes [list $port $x $layer_name]
}
set lanes [lsort -real -index 1 $lanes]

# PORTS
set listed {}
foreach lane $lanes {
    lappend listed [lindex $lane 0]
}
foreach {edge group port} $order {
    if {[lsearch -exact $listed $port] >= 0} {
        error "pins: $port is both in the PHY view and in the pin order"
    }
    lappend listed $port
}
foreach port $listed {
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins: $port of the PHY view or the pin order is no port of the design"
    }
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "pins: [$bterm getName] is missing from the PHY view and the pin order"
    }
}

# PLACES
# Pins sit on the routing tracks. Lane pins are opposite their PHY pins, and the table's south groups
# follow east of the last one, one pitch apart with a wider gap between groups. The scan pins are
# centred at a fixed share of the die height.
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

set east_lane_x 0.0
foreach lane $lanes {
    lassign $lane port x lane_layer
    set lane_x [track_position $lane_layer $x x]
    place_pin -pin_name $port -layer $lane_layer -location [list $lane_x 0] -force_to_die_boundary
    set east_lane_x [expr {max($east_lane_x, $lane_x)}]
}
puts [format "pins: %d lane pins opposite the PHY from %.2f to %.2f um" [llength $lanes] \
    [lindex $lanes 0 1] [lindex $lanes end 1]]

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
        set start [expr {$east_lane_x + $group_gap}]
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
    puts [format "pins: %d more on the %s edge over %.1f um" [expr {[llength $pins] / 2}] $edge $span]
}

save_stage 3_pins
