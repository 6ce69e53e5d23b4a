set ::clock_tree_built 1
set scan_stitched 1
set defer_constraints 1
source flow/setup.tcl
check_macros
check_supplies
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(ECO_OUT)]
file mkdir $out_dir/reports

# NAMES
# The netlist writes a register as u_a.b[3]$_DFF_P_, the database as u_a.b\[3\]$_DFF_P_.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# LAYOUT RECORD
proc layout_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    return $cells
}

proc layout_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set cells_before [layout_cells]
set nets_before [layout_nets]

# Fill comes out so that the new cells find free sites, and the router follows the edits from here.
remove_fillers
global_route -start_incremental

# NETS AT THE CONES' EDGES
# An input port is taken behind its port buffer, where the logic reads it.
proc edge_net {reference} {
    set kind [lindex $reference 0]
    if {$kind eq "net"} {
        set name [lindex $reference 1]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    if {$kind eq "port"} {
        set net [[$::block findBTerm [lindex $reference 1]] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster] getName]]} {
            return [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
        return $net
    }
    lassign $reference kind inst_name pin
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [string map {\\ {}} [[$iterm getInst] getName]]_$pin]
        $iterm connect $net
    }
    return $net
}

# Nets whose pins change are routed again.
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# NEW CELLS
set new_cells {}
foreach item $eco_cells {
    lassign $item name master_name source connections
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
        set net [edge_net [lrange $connection 1 end]]
        [find_iterm $inst [lindex $connection 0]] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# NEW REGISTERS
# Each is the scan twin of the synthesized flop, under the register's own name.
set new_registers {}
foreach item $eco_registers {
    lassign $item name master_name connections peers
    regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master_name -> plain
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__s$plain] $name]
    foreach connection $connections {
        set net [edge_net [lrange $connection 1 end]]
        [find_iterm $inst [lindex $connection 0]] connect $net
        touch $net
    }
    lappend new_registers [list $inst $peers]
}

# CHANGED ENDPOINTS
# The old net keeps its driver until the sweep below finds that it drives nothing.
set released {}
foreach item $eco_endpoints {
    lassign $item inst_name pin
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
        touch $old
    }
    set net [edge_net [lrange $item 2 end]]
    $iterm connect $net
    touch $net
}

# DEAD GATES
# Starting from the released nets, a cell goes when none of its outputs drives a pin or port, and its
# inputs are looked at in turn. Registers, memories and ports stay.
set removed {}
while {[llength $released]} {
    set released [lassign $released net]
    if {[$block findNet [$net getName]] eq "NULL"} {
        continue
    }
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {__s?e?df|__s?dlclkp} $master]} {
        continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$other getITerms] {
                if {![$load isOutputSignal]} {
                    set busy 1
                }
            }
            if {[llength [$other getBTerms]]} {
                set busy 1
            }
        } else {
            lappend inputs $other
        }
    }
    if {$busy} {
        continue
    }
    lappend removed [list [$inst getName] $master]
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            touch $other
        }
    }
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend released {*}$inputs
}
foreach item $removed {
    puts "eco: removed [lindex $item 0] ([lindex $item 1]), which drives nothing"
}

proc mean {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

# FIRST PLACES
# Each new cell starts at the mean of the placed drivers of its inputs and loads of its outputs. Cells
# that join only new cells follow in later rounds.
proc joined_places {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driving [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || (!$driving && ![$other isOutputSignal])} {
                continue
            }
            set weight [expr {[[$iterm getMTerm] getName] eq "CLK" ? 2 : 1}]
            for {set copy 0} {$copy < $weight} {incr copy} {
                if {[dict exists $placed $neighbour]} {
                    lappend points [dict get $placed $neighbour]
                } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    set box [expr {[$neighbour isBlock] ? [$other getBBox] : [$neighbour getBBox]}]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    return $points
}

set pending [concat $new_cells [lmap item $new_registers {lindex $item 0}]]
set placed {}
for {set round 0} {[llength $pending] && $round < 20} {incr round} {
    set later {}
    foreach inst $pending {
        set points [joined_places $inst $placed]
        if {![llength $points]} {
            lappend later $inst
            continue
        }
        dict set placed $inst [mean $points]
    }
    set pending $later
}
if {[llength $pending]} {
    error "eco: [llength $pending] new cells join no placed pin"
}

# CLOCKS
# A new register joins the clock leaf, among those of the old registers that share its clock, whose
# driver stands nearest its first place. The leaf driver then counts twice in its place, so that the
# register settles near its leaf and the leaf's slew holds.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: clock net [$net getName] has no driver"
}

foreach item $new_registers {
    lassign $item inst peers
    set place [dict get $placed $inst]
    set best ""
    set seen {}
    foreach peer $peers {
        set other [find_inst $peer]
        if {![is_scan_flop $other]} {
            continue
        }
        set net [[$other findITerm CLK] getNet]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set gap [distance $place [centre [leaf_driver $net]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    set clock [lindex $best 1]
    [$inst findITerm CLK] connect $clock
    touch $clock
    puts [format "eco: %s clocked from %s, whose driver is %.1f um from its first place" [$inst getName] \
        [$clock getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Then each new cell moves to the mean of all its neighbours' places, new ones included, until the
# places settle, so that a gate shared by distant loads stands between them and its inputs.
for {set round 0} {$round < 50} {incr round} {
    set next {}
    dict for {inst place} $placed {
        dict set next $inst [mean [joined_places $inst $placed]]
    }
    set placed $next
}

# SCAN CHAINS
# Each chain is traced back from scan_out. A new flop goes in ahead of the nearest flop of a core
# chain that stays within one flop of the others, so that the core chains stay balanced, and takes
# that flop's scan enable net when it has room under the fanout limit.
proc chain_members {} {
    set chains {}
    foreach bit {0 1 2 3 4 5 6 7} {
        set members {}
        set from [scan_source [[$::block findBTerm "scan_out\[$bit\]"] getNet]]
        while {[lindex $from 0] eq "pin"} {
            set flop [[lindex $from 1] getInst]
            lappend members $flop
            set from [scan_source [[$flop findITerm SCD] getNet]]
        }
        dict set chains $bit $members
    }
    return $chains
}

foreach item $new_registers {
    set inst [lindex $item 0]
    set chains [chain_members]
    set lengths [lmap bit {4 5 6 7} {llength [dict get $chains $bit]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    foreach bit {4 5 6 7} {
        if {[llength [dict get $chains $bit]] > $shortest} {
            continue
        }
        foreach flop [dict get $chains $bit] {
            set enable [[$flop findITerm SCE] getNet]
            if {[llength [$enable getITerms]] > $::env(MAX_FANOUT)} {
                continue
            }
            set gap [distance [dict get $placed $inst] [centre $flop]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $flop $bit]
            }
        }
    }
    lassign $best gap next bit
    set data [$next findITerm SCD]
    set previous [$data getNet]
    $data disconnect
    [$inst findITerm SCD] connect $previous
    $data connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    foreach net [list $previous [[$inst findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
        touch $net
    }
    puts [format "eco: %s stitched into chain %d ahead of %s, %.1f um away" [$inst getName] $bit \
        [$next getName] [expr {$gap / double($dbu)}]]
}
global_connect

# PLACEMENT
# Every old cell is locked while the new ones are legalized, and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
dict for {inst place} $placed {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {inst place} $placed {
    puts [format "eco: %-45s %-28s at %8.2f %8.2f, %6.1f um from its first place" [$inst getName] \
        [[$inst getMaster] getName] {*}[lmap value [centre $inst] {expr {$value / double($dbu)}}] \
        [expr {[distance $place [centre $inst]] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}

# ELECTRICAL REPAIR
# The new cones join pins up to a millimetre apart, so their nets get buffers for slew, capacitance and
# wire length, and their own cells may be resized. Every old cell and every net that the change left
# alone is held. Timing repair follows in the repair stage on extracted parasitics.
read_modes
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $locked {
    $inst setDoNotTouch 1
}
repair_design
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, the new ones included, are routed again.
dict for {name pins} [layout_nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}

# INCREMENTAL ROUTING
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set bottom_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out_dir/reports/functional_route_drc.rpt -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/reports/functional_antennas.txt]
for {set round 1} {$antennas && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out_dir/reports/functional_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $out_dir/reports/functional_antennas.txt]
}
puts "antennas: $antennas nets break the rule"
set channel [open $out_dir/reports/functional_route_drc.rpt r]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "router: $violations violations left"

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# CHECKS
check_scan_chains
check_scan_enable $::env(MAX_FANOUT)

# CHANGES
# Against the release's layout: cells added, removed, resized or moved, and nets whose pins changed or
# that touch such a cell. Diodes of the antenna rounds count as added cells.
set cells_after [layout_cells]
set nets_after [layout_nets]
set changes {}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict set changes $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
        dict set changes $name resized
    } elseif {[dict get $cells_before $name] ne $place} {
        dict set changes $name moved
    }
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict set changes $name removed
    }
}
set rerouted {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins || [dict exists $touched $name]} {
        dict set rerouted $name 1
    }
}
set counts {}
set channel [open $out_dir/reports/functional_changes.txt w]
foreach name [lsort [dict keys $changes]] {
    set kind [dict get $changes $name]
    dict incr counts $kind
    set master [expr {$kind eq "removed" ? [lindex [dict get $cells_before $name] 0] : [lindex [dict get $cells_after $name] 0]}]
    puts $channel [format "%-8s %s %s" $kind $name $master]
}
foreach name [lsort [dict keys $rerouted]] {
    puts $channel "rerouted $name"
}
puts $channel "cells [dict size $changes] ($counts) nets [dict size $rerouted] antennas $antennas router $violations"
close $channel
puts "eco: [dict size $changes] cells changed ($counts), [dict size $rerouted] nets routed again"
if {[dict exists $counts moved]} {
    error "eco: [dict get $counts moved] cells of the release moved"
}

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
