read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GROUPS
# A lane pin belongs to the lane that its index names, and lane_data carries eight bits a lane.
proc group_of {port} {
    if {[regexp {^lane_data\[(\d+)\]$} $port -> bit]} {
        return lane[expr {$bit / 8}]
    }
    if {[regexp {^lane_\w+\[(\d)\]$} $port -> lane]} {
        return lane$lane
    }
    foreach {pattern group} {{^core_} core {^req_} request {^slice_} slice {^(scan_|test_mode$)} scan} {
        if {[regexp $pattern $port]} {
            return $group
        }
    }
    error "pin order: $port belongs to no group"
}

# EDGES
# South and north pins are listed west to east, west and east pins south to north.
set edge_rank {south 0 west 1 east 2 north 3}
set rows {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        error "pin order: $port has [llength $shapes] pin shapes, not one"
    }
    set shape [lindex $shapes 0]
    if {[$shape yMin] == [$die yMin]} {
        set edge south
    } elseif {[$shape xMin] == [$die xMin]} {
        set edge west
    } elseif {[$shape xMax] == [$die xMax]} {
        set edge east
    } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
    } else {
        error "pin order: $port does not touch the die edge"
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list [dict get $edge_rank $edge] $along \
        [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $edge [group_of $port] $port [[$shape getTechLayer] getName] $x $y]]
}
if {![llength $rows]} {
    error "pin order: the layout has no signal ports"
}

set channel [open $::env(HANDOFF_PIN_ORDER) w]
puts $channel "edge\tgroup\tport\tlayer\tx_um\ty_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $channel [lindex $row 2]
}
close $channel
puts "pin order: [llength $rows] signal ports written to $::env(HANDOFF_PIN_ORDER)"
