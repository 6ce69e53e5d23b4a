set defer_constraints 1
set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP CONTENTS
set library sky130_fd_sc_hd__
set tie_master [$db findMaster ${library}conb_1]
set group_masters {}
foreach name $::env(SPARE_GROUP_CELLS) {
    set master [$db findMaster $library$name]
    if {$master eq "NULL"} {
        error "spare cells: no master $library$name"
    }
    lappend group_masters $master
}
set group_count $::env(SPARE_GROUPS)
if {![string is integer -strict $group_count] || $group_count < 1 || ![llength $group_masters]} {
    error "spare cells: SPARE_GROUPS '$group_count' and SPARE_GROUP_CELLS '$::env(SPARE_GROUP_CELLS)' give no groups"
}

# The tie cell stands in the middle of its group, with a free site on each side, because a tie cell
# beside some cells breaks a poly spacing rule.
set half [expr {[llength $group_masters] / 2}]
set group_order [concat [lrange $group_masters 0 [expr {$half - 1}]] [list $tie_master] \
    [lrange $group_masters $half end]]
set group_width 0
foreach master $group_order {
    incr group_width [$master getWidth]
}
incr group_width [expr {2 * $site_width}]

# STANDARD-CELL AREA
# Rows are cut around every macro and its halo, so a point on a row is clear of both. Macro halos and
# placement blockages are checked again in case a later floorplan keeps rows under them.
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

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Taps and other fixed cells are stepped over, row by row.
set fixed_at {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# A group stays wholly inside a lane region, and then joins the region's group, or wholly outside
# every region, because the legalizer keeps cells of other groups out of a region.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
}

# GROUP LAYOUT
# Cells of a group go side by side from the left end, over any fixed cell in the row. The result is
# the list of x origins, one a cell, and the right end.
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

# Room for a group at (x, y): the nearest row within eight rows that holds the point, limited by the
# edges of any lane region. Returns {bottom orient origins region}, or {} where no group fits.
proc fit_group {x y} {
    set best {}
    foreach bottom $::row_bottoms {
        set distance [expr {abs($bottom + $::row_height / 2 - $y)}]
        if {$distance > 8 * $::row_height || ($best ne "" && $distance >= [lindex $best 0])} {
            continue
        }
        foreach segment [dict get $::rows_at $bottom] {
            lassign $segment low high orient
            if {$x < $low || $x >= $high} {
                continue
            }
            set row_start $low
            set middle [expr {$bottom + $::row_height / 2}]
            set region ""
            foreach box $::regions {
                lassign $box box_left box_bottom box_right box_top name
                if {$middle < $box_bottom || $middle >= $box_top} {
                    continue
                }
                if {$x >= $box_left && $x < $box_right} {
                    set low [expr {max($low, $box_left)}]
                    set high [expr {min($high, $box_right)}]
                    set region $name
                } elseif {$box_right <= $x} {
                    set low [expr {max($low, $box_right)}]
                } else {
                    set high [expr {min($high, $box_left)}]
                }
            }
            set left [expr {max($low, $x - $::group_width / 2)}]
            set left [expr {$row_start + ($left - $row_start + $::site_width - 1) / $::site_width * $::site_width}]
            for {set try 0} {$try < 4} {incr try} {
                lassign [lay_out $bottom $left] origins right
                if {$right <= $high} {
                    break
                }
                set left [expr {$left - ($right - $high + $::site_width - 1) / $::site_width * $::site_width}]
            }
            if {$left < $low || $right > $high || [crosses_keep_out $left $bottom $right]} {
                continue
            }
            set best [list $distance $bottom $orient $origins $region]
        }
    }
    lrange $best 1 end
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

# GRID
# Points stand at the centres of a grid of columns x rows over the core, and a point over a macro or
# its halo is dropped. Of the grids about as square as the core, the one that leaves exactly
# SPARE_GROUPS points and whose pitch is nearest to square is taken.
set core_width [$core dx]
set core_height [$core dy]
set chosen {}
set seen_counts {}
for {set columns 1} {$columns <= 4 * $group_count} {incr columns} {
    set ideal [expr {double($columns) * $core_height / $core_width}]
    foreach rows [lsort -unique [list [expr {max(1, int(floor($ideal)))}] [expr {max(1, int(ceil($ideal)))}]]] {
        set places {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
                set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
                set place [fit_group $x $y]
                if {[llength $place]} {
                    lappend places $place
                }
            }
        }
        lappend seen_counts "$columns x $rows: [llength $places]"
        if {[llength $places] != $group_count} {
            continue
        }
        set squareness [expr {abs(log(double($core_width) / $columns / ($core_height / double($rows))))}]
        if {![llength $chosen] || $squareness < [lindex $chosen 0]} {
            set chosen [list $squareness $columns $rows $places]
        }
    }
}
if {![llength $chosen]} {
    error "spare cells: no grid leaves $group_count groups on the rows, the grids give [join $seen_counts {, }]"
}
lassign $chosen squareness columns rows places

# SPARE CELLS
# Every input is tied low by the group's own tie cell and every output stays open. The cells are
# fixed on their sites, so the legalizer moves the function's cells round them and the places in the
# report hold through every later stage.
set spares {}
set group 0
foreach place $places {
    lassign $place bottom orient origins region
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
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
        }
        if {$region ne ""} {
            [$block findGroup $region] addInst $inst
        }
        lappend spares $inst
    }
    dict set group_places $prefix [list [lindex $origins 0] $bottom $region]
    incr group
}
global_connect
check_supplies

# OUT OF OPTIMIZATION
set_dont_touch [get_cells spare_g*]
set_dont_touch [get_nets spare_g*]

read_modes

# REPORT
set spare_area 0.0
set by_master {}
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr by_master [$master getName]
}
set function_cells 0
set function_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_g* [$inst getName]]
        || [regexp {__(tapvpwrvgnd|fill|decap)_\d+$} [$master getName]]} {
        continue
    }
    incr function_cells
    set function_area [expr {$function_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set channel [open $::flow_dir/reports/spare_cells.txt w]
puts $channel [format "spare_groups %d" $group_count]
puts $channel [format "spare_cells %d" [llength $spares]]
puts $channel [format "spare_area_um2 %.1f" $spare_area]
puts $channel [format "function_cells %d" $function_cells]
puts $channel [format "function_area_um2 %.0f" $function_area]
puts $channel [format "spare_share_pct cells %.2f area %.2f" [expr {100.0 * [llength $spares] / $function_cells}] \
    [expr {100.0 * $spare_area / $function_area}]]
puts $channel [format "grid %d x %d, pitch %.1f x %.1f um, %d points on rows" $columns $rows \
    [expr {double($core_width) / $columns / $dbu}] [expr {double($core_height) / $rows / $dbu}] [llength $places]]
dict for {name count} $by_master {
    puts $channel [format "master %-28s %4d" $name $count]
}
puts $channel "group       x_um      y_um  region"
dict for {prefix place} $group_places {
    lassign $place x y region
    puts $channel [format "%-9s %8.2f  %8.2f  %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$region eq "" ? "-" : $region}]]
}
close $channel
puts [read [set channel [open $::flow_dir/reports/spare_cells.txt r]]]
close $channel

save_stage 7_spare_cells
