set defer_constraints 1
source flow/setup.tcl
check_macros
check_supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FLOPS BY CLOCK ROOT
set groups {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend groups [clock_root [$inst findITerm CLK]] $inst
    }
}
if {[lsort [dict keys $groups]] ne {core lane0 lane1 lane2 lane3}} {
    error "scan: flops found on the roots [lsort [dict keys $groups]]"
}

# ORDER BY LOCATION
# Flops are taken column by column from west to east, northward and southward in turn. Each chain
# then starts near the scan_in pins on the west edge and ends near scan_out on the east edge. The
# column width is about twice the flop pitch in the packed areas, where a zigzag and a column
# change cost about the same wire.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops} {
    set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A chain must not end on a synchronizer's first stage, so the last other flop moves to the end.
proc clear_end {chain} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        set flop [lindex $chain $at]
        if {![is_first_stage $flop]} {
            return [concat [lreplace $chain $at $at] [list $flop]]
        }
    }
    error "scan: a chain holds first synchronizer stages only"
}

# CHAINS
# Chains 0 to 3 hold the flops of lanes 0 to 3. The core flops are cut into four bands of equal
# count from south to north, for chains 4 to 7.
set chains {}
foreach lane {0 1 2 3} {
    dict set chains $lane [clear_end [serpentine [dict get $groups lane$lane]]]
}
set core_flops [lsort -integer -index 0 [lmap flop [dict get $groups core] {list [lindex [centre $flop] 1] $flop}]]
set count [llength $core_flops]
foreach band {0 1 2 3} {
    set first [expr {$band * $count / 4}]
    set last [expr {($band + 1) * $count / 4 - 1}]
    set members [lmap item [lrange $core_flops $first $last] {lindex $item 1}]
    dict set chains [expr {4 + $band}] [clear_end [serpentine $members]]
}

# PORT BUFFERS
# The scan ports switch in shift, so each gets a buffer at its pin, as buffer_ports gives the
# functional ports; buffer_ports passes scan_en by, since case analysis holds it in functional mode.
# The tie cell that held scan_out low is removed.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    return $net
}

proc place_at_pin {inst port} {
    set pin [[$::block findBTerm $port] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc buffer_input {port name} {
    set outside [port_net $port]
    set inside [odb::dbNet_create $::block ${name}_buffered]
    foreach iterm [$outside getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $::block $::port_buffer ${name}_buffer]
    [$buffer findITerm A] connect $outside
    [$buffer findITerm X] connect $inside
    place_at_pin $buffer $port
    return $inside
}

proc scan_input {bit} {
    set port "scan_in\[$bit\]"
    set loads [llength [[port_net $port] getITerms]]
    if {$loads} {
        error "scan: $port already drives $loads pins"
    }
    buffer_input $port scan_in_$bit
}

proc scan_output {bit inside} {
    set port "scan_out\[$bit\]"
    set outside [port_net $port]
    foreach iterm [$outside getITerms] {
        set inst [$iterm getInst]
        if {![string match *__conb_* [[$inst getMaster] getName]]} {
            error "scan: $port is driven by [$inst getName], not by a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    set buffer [odb::dbInst_create $::block $::port_buffer scan_out_${bit}_buffer]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $outside
    place_at_pin $buffer $port
}

buffer_input scan_en scan_en

# STITCHING
# SCD leaves the flop's own Q, which it held since the swap, for the previous flop's Q.
dict for {bit chain} $chains {
    set previous [scan_input $bit]
    set length 0.0
    set last_place ""
    foreach flop $chain {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$flop findITerm Q] getNet]
        lassign [centre $flop] x y
        if {$last_place ne ""} {
            lassign $last_place last_x last_y
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_place [list $x $y]
    }
    scan_output $bit $previous
    puts [format "scan: chain %d %5d flops, %.1f mm from flop to flop, ends on %s" \
        $bit [llength $chain] [expr {$length / $dbu / 1000.0}] [[lindex $chain end] getName]]
}

# PLACEMENT
# The port buffers join the placement, and flops settle toward their chain neighbours.
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# REPAIR IN BOTH MODES
# Functional mode holds scan_en at 0, where repair leaves its net alone. With scan shift timed too,
# repair buffers the enable tree to the fanout limit and mends slew on the chains' long wires.
set scan_stitched 1
read_modes
estimate_parasitics -placement
repair_design
global_connect
check_supplies

# CHECKS
check_scan_chains
check_scan_enable $::env(MAX_FANOUT)

save_stage 7_scan_chains
