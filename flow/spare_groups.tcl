set defer_constraints 1
source flow/setup.tcl
check_macros
check_supplies

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# GROUP CONTENTS
# Gates first, then the tie cell with a free site on each side (a tie cell beside some cells breaks a
# poly spacing rule), then the gates' second half and the flops.
set library sky130_fd_sc_hd__
set tie_master [$db findMaster ${library}conb_1]
proc masters {names} {
    lmap name $names {
        set master [$::db findMaster $::library$name]
        if {$master eq "NULL"} {
            error "spare groups: no master $::library$name"
        }
        set master
    }
}
set gate_masters [masters $::env(SPARE_CLUSTER_CELLS)]
set flop_masters [masters $::env(SPARE_CLUSTER_FLOPS)]
foreach master $flop_masters {
    if {[$master findMTerm RESET_B] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        error "spare groups: [$master getName] is no scan flop with reset"
    }
}
set half [expr {[llength $gate_masters] / 2}]
set group_order [concat [lrange $gate_masters 0 [expr {$half - 1}]] [list $tie_master] \
    [lrange $gate_masters $half end] $flop_masters]
set group_width [expr {2 * $site_width}]
foreach master $group_order {
    incr group_width [$master getWidth]
}

# The tie cell holds every spare input and the flops' D pins, within the fanout limit.
set tie_loads [llength $flop_masters]
foreach master $gate_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr tie_loads
        }
    }
}
if {$tie_loads > $::env(MAX_FANOUT)} {
    error "spare groups: a tie cell would drive $tie_loads inputs, over the limit of $::env(MAX_FANOUT)"
}

# FUNCTION CELLS
# Every placed cell but the macros, taps and physical cells, at its centre in um.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap|diode)_\d+$} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set group_count [expr {max(1, round(double([llength $cells]) / $::env(SPARE_CLUSTER_SHARE)))}]

# CLUSTERS
# Lloyd's k-means over the cell centres. The starting centres are cells taken at even steps along a
# serpentine of 200 um bands from south to north, so the result depends on the placement alone.
set keyed {}
foreach cell $cells {
    lassign $cell x y
    set band [expr {int($y / 200.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $cell]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
    lappend centres [lindex $ordered [expr {int(($group + 0.5) * [llength $ordered] / $group_count)}]]
}

proc nearest {x y} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach centre $::centres {
        lassign $centre centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

for {set round 0} {$round < 50} {incr round} {
    set sums [lrepeat $group_count {0.0 0.0 0}]
    set members [lrepeat $group_count {}]
    foreach cell $cells {
        lassign $cell x y
        set group [nearest $x $y]
        lassign [lindex $sums $group] sum_x sum_y count
        lset sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        lset members $group end+1 $cell
    }
    set moved 0.0
    set next {}
    foreach sum $sums centre $centres {
        lassign $sum sum_x sum_y count
        if {!$count} {
            error "spare groups: cluster at $centre lost every cell"
        }
        set new [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centre 0]) + abs([lindex $new 1] - [lindex $centre 1]))}]
        lappend next $new
    }
    set centres $next
    if {$moved < 1.0} {
        break
    }
}
puts [format "spare groups: %d function cells, %d clusters after %d rounds" [llength $cells] $group_count [expr {$round + 1}]]

# STANDARD-CELL AREA
# Rows are cut around the macros and their halos. Groups also keep out of the lane regions, because
# their flops are clocked by core_clk.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {round($::env(MACRO_HALO) * $dbu)}]
    if {$halo ne "NULL"} {
        set margin [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows_at]]

# Taps and groups placed already are stepped over, row by row.
set fixed_at {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Cells of a group go side by side from the left end, over any fixed cell in the row: the x origins,
# one a cell, and the right end.
proc lay_out {bottom left} {
    set taken [expr {[dict exists $::fixed_at $bottom] ? [dict get $::fixed_at $bottom] : {}}]
    set x $left
    set origins {}
    foreach master $::group_order {
        set width [$master getWidth]
        set pad [expr {$master eq $::tie_master ? $::site_width : 0}]
        set x [expr {$x + $pad}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $taken {
                lassign $span from to
                if {$x - $pad < $to && $x + $width + $pad > $from} {
                    set x [expr {$to + $pad}]
                    set moved 1
                }
            }
        }
        lappend origins $x
        set x [expr {$x + $width + $pad}]
    }
    list $origins $x
}

proc crosses_keep_out {left bottom right} {
    set top [expr {$bottom + $::row_height}]
    foreach box $::keep_outs {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
            return 1
        }
    }
    return 0
}

# Room for a group centred at (x, y), in dbu: the nearest row within four rows that holds the point
# and the whole group clear of every keep-out. Returns {bottom orient origins}, or {}.
proc fit_group {x y} {
    set best {}
    foreach bottom $::row_bottoms {
        set distance [expr {abs($bottom + $::row_height / 2 - $y)}]
        if {$distance > 4 * $::row_height || ($best ne "" && $distance >= [lindex $best 0])} {
            continue
        }
        foreach segment [dict get $::rows_at $bottom] {
            lassign $segment low high orient
            if {$x < $low || $x >= $high} {
                continue
            }
            set left [expr {max($low, $x - $::group_width / 2)}]
            set left [expr {$low + ($left - $low + $::site_width - 1) / $::site_width * $::site_width}]
            lassign [lay_out $bottom $left] origins right
            if {$right > $high || [crosses_keep_out $left $bottom $right]} {
                continue
            }
            set best [list $distance $bottom $orient $origins]
        }
    }
    lrange $best 1 end
}

# GROUP PLACES
# A group goes to its cluster's centre, or where that has no room (a macro, a lane region, a full
# row), beside the cluster's cell nearest to the centre that has room. A cluster that lies wholly
# in a lane region takes the nearest such cell of the whole design instead.
proc place_near {centre_x centre_y cluster} {
    set candidates [list [list 0.0 $centre_x $centre_y]]
    foreach cell $cluster {
        lassign $cell x y
        lappend candidates [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate offset x y
        set place [fit_group [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
        if {[llength $place]} {
            return [list $offset $place]
        }
    }
    return {}
}

set places {}
foreach centre $centres cluster $members {
    lassign $centre centre_x centre_y
    set found [place_near $centre_x $centre_y $cluster]
    if {![llength $found]} {
        set found [place_near $centre_x $centre_y $cells]
    }
    lassign $found offset place
    if {![llength $place]} {
        error "spare groups: no room for the group of the cluster at ($centre_x, $centre_y) um"
    }
    lassign $place bottom orient origins
    dict lappend fixed_at $bottom [list [expr {[lindex $origins 0] - $site_width}] \
        [expr {[lindex $origins 0] + $group_width}]]
    lappend places [list $bottom $orient $origins $offset $centre [llength $cluster]]
}

# CORE CLOCK, RESET AND SCAN ENABLE
# The spare flops join the core flops' nets: the core_clk port net, which the tree builder splits
# later, scan_en, and the reset net of the nearest core flop that resets with the core reset
# synchronizer, where that net has room under the fanout limit.
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$core_clock eq "NULL" || $scan_enable eq "NULL"} {
    error "spare groups: core_clk or scan_en has no net"
}

proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set reset_flops {}
set reset_sources {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {![is_scan_flop $inst] || $reset eq "NULL" || [$reset getNet] eq "NULL"
        || [clock_root [$inst findITerm CLK]] ne "core"} {
        continue
    }
    set driver [source_of [$reset getNet]]
    if {$driver eq ""} {
        continue
    }
    dict lappend reset_sources [$driver getName] $inst
}
set core_reset ""
dict for {name flops} $reset_sources {
    if {[string match u_core_reset.* $name] && ($core_reset eq "" || [llength $flops] > [llength [dict get $reset_sources $core_reset]])} {
        set core_reset $name
    }
}
if {$core_reset eq ""} {
    error "spare groups: no core flop resets with the core reset synchronizer, sources [dict keys $reset_sources]"
}
set reset_flops [dict get $reset_sources $core_reset]

proc reset_net_near {x y} {
    set best ""
    set best_distance 0
    foreach flop $::reset_flops {
        set net [[$flop findITerm RESET_B] getNet]
        if {[llength [$net getITerms]] > $::env(MAX_FANOUT)} {
            continue
        }
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare groups: every core reset net is at the fanout limit"
    }
    return $best
}

# SPARE CELLS
# Inputs are tied low by the group's tie cell and outputs stay open. The flops' SCD takes their own Q
# until the chains are stitched, as the scan swap leaves every flop. The cells are fixed on their
# sites, so the legalizer moves the function's cells round them.
set spares {}
set spare_flops {}
set group 0
set channel [open $::flow_dir/reports/spare_groups.txt w]
puts $channel [format "%-9s %9s %9s %8s %8s %8s %9s" group x_um y_um centre_x centre_y offset cluster]
foreach place $places {
    lassign $place bottom orient origins offset centre cluster_cells
    set prefix [format "spare_g%02d" $group]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set kinds {}
    foreach master $group_order origin $origins {
        if {$master eq $tie_master} {
            set name ${prefix}_tie
        } else {
            regsub {_\d+$} [string range [$master getName] [string length $library] end] {} kind
            set name ${prefix}_${kind}_[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict incr kinds $kind
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $origin $bottom
        $inst setPlacementStatus FIRM
        if {$master eq $tie_master} {
            [$inst findITerm LO] connect $low_net
        } elseif {[lsearch -exact $flop_masters $master] >= 0} {
            [$inst findITerm D] connect $low_net
            [$inst findITerm CLK] connect $core_clock
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm RESET_B] connect [reset_net_near $origin $bottom]
            set output [odb::dbNet_create $block ${name}__q]
            [$inst findITerm Q] connect $output
            [$inst findITerm SCD] connect $output
            lappend spare_flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend spares $inst
        }
    }
    lassign $centre centre_x centre_y
    puts $channel [format "%-9s %9.2f %9.2f %8.1f %8.1f %8.1f %9d" $prefix [expr {double([lindex $origins 0]) / $dbu}] \
        [expr {double($bottom) / $dbu}] $centre_x $centre_y $offset $cluster_cells]
    incr group
}
global_connect
check_supplies

# OUT OF OPTIMIZATION
# The spare gates, tie cells and tie nets are kept as they are. The spare flops are not, because the
# scan stitching and the tree builder connect their SCD and CLK pins like those of every other flop.
foreach inst $spares {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets spare_g*_low]

read_modes

# REPORT
set spare_area 0.0
set by_master {}
foreach inst [concat $spares $spare_flops] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr by_master [$master getName]
}
set tie_count 0
foreach inst [$block getInsts] {
    if {[string match spare_g*_tie [$inst getName]]} {
        incr tie_count
    }
}
puts $channel [format "spare_groups %d" $group_count]
puts $channel [format "spare_cells %d, flops %d, tie cells %d, tie loads %d a group" [llength $spares] \
    [llength $spare_flops] $tie_count $tie_loads]
puts $channel [format "spare_area_um2 %.1f" $spare_area]
puts $channel [format "function_cells %d" [llength $cells]]
puts $channel [format "spare_share_pct %.2f" [expr {100.0 * ([llength $spares] + [llength $spare_flops] + $tie_count) / [llength $cells]}]]
dict for {name count} $by_master {
    puts $channel [format "master %-28s %4d" $name $count]
}
close $channel
puts [read [set channel [open $::flow_dir/reports/spare_groups.txt r]]]
close $channel

save_stage 6_spare_groups
