source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY MASTER
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set map_master $::env(MACRO_MAP_MASTER)
set banks {}
set maps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        if {![regexp {u_bank(\d+)\.} [$inst getName] -> index]} {
            error "macros: no bank number in [$inst getName]"
        }
        dict set banks $index $inst
    } elseif {$master eq $map_master} {
        lappend maps $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: [$inst getName] is an unplanned macro ($master)"
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $maps] != 1} {
    error "macros: expected banks 0 to 7 and one surface map, found banks [lsort -integer [dict keys $banks]] and [llength $maps] maps"
}

# ORIENTATION FROM THE LEF
# The side of the port-0 data pins (dout0) and of the port-0 controls (csb0) is read from the master.
# Each row then takes the orientation that turns data to the wanted side and controls to the wanted side.
# The select marks the control face, since the 32x256 has clk0 on its data face.
proc pin_side {master pin} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$master getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$master getHeight]}]
    set distances [list south $y north [expr {1 - $y}] west $x east [expr {1 - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc orientation_for {master data_side control_side} {
    set data [pin_side $master dout0\[0\]]
    set control [pin_side $master csb0]
    set flip_y {south north north south west west east east}
    set flip_x {west east east west south south north north}
    foreach orient {R0 MY MX R180} {
        set turned_data $data
        set turned_control $control
        if {$orient in {MX R180}} {
            set turned_data [dict get $flip_y $turned_data]
            set turned_control [dict get $flip_y $turned_control]
        }
        if {$orient in {MY R180}} {
            set turned_data [dict get $flip_x $turned_data]
            set turned_control [dict get $flip_x $turned_control]
        }
        if {$turned_data eq $data_side && $turned_control eq $control_side} {
            return $orient
        }
    }
    error "macros: no orientation of [$master getName] puts dout0 $data_side and csb0 $control_side"
}

# ROWS OF BANKS
# Two rows of four banks face each other across the channel: data pins on the channel face, controls
# turned to the core's centre line. Bank b+4 lies under bank b. Top edges sit MACRO_TOP_OFFSET above a
# multiple of MACRO_ROW_GRID, which the router was seen to need, so each row moves down to the next
# such line and the margins only grow.
set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set margin $::env(MACRO_EDGE_MARGIN)
set gap $::env(MACRO_BANK_GAP)
set row_grid $::env(MACRO_ROW_GRID)
set top_offset $::env(MACRO_TOP_OFFSET)

proc snap_top {limit} {
    expr {floor(($limit - $::top_offset) / $::row_grid) * $::row_grid + $::top_offset}
}

set north_top [snap_top [expr {$core_top - $margin}]]
set south_top [snap_top [expr {$north_top - $bank_height - $::env(MACRO_CHANNEL)}]]
set column_x [list \
    [expr {$core_left + $margin}] \
    [expr {$core_left + $margin + $bank_width + $gap}] \
    [expr {$core_right - $margin - 2 * $bank_width - $gap}] \
    [expr {$core_right - $margin - $bank_width}]]
set corridor [expr {[lindex $column_x 2] - [lindex $column_x 1] - $bank_width}]
if {$corridor < $gap} {
    error "macros: the core is too narrow for a corridor ([format %.1f $corridor] um)"
}

proc place_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
}

foreach index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set north [expr {$index < 4}]
    set toward_centre [expr {$column < 2 ? "east" : "west"}]
    set data_side [expr {$north ? "south" : "north"}]
    set orient [orientation_for $master $data_side $toward_centre]
    set top [expr {$north ? $north_top : $south_top}]
    place_macro [dict get $banks $index] [lindex $column_x $column] [expr {$top - $bank_height}] $orient
    puts [format "macros: bank %d %-4s at (%.3f, %.3f)" $index $orient [lindex $column_x $column] [expr {$top - $bank_height}]]
}

# SURFACE MAP
# The map sits in the southern band at the east side of the corridor's foot, with rows on every side
# for the pins of both ports. Its controls face the corridor and its port-0 data MACRO_MAP_DATA_SIDE.
set map [lindex $maps 0]
set map_master_db [$map getMaster]
set map_height [expr {double([$map_master_db getHeight]) / $dbu}]
set map_x [lindex $column_x 2]
set map_top [snap_top [expr {$south_top - $bank_height - $::env(MACRO_MAP_GAP)}]]
set map_orient [orientation_for $map_master_db $::env(MACRO_MAP_DATA_SIDE) west]
if {$map_top - $map_height - $core_bottom < $::env(MACRO_MAP_GAP)} {
    error "macros: no room for rows under the surface map"
}
place_macro $map $map_x [expr {$map_top - $map_height}] $map_orient
puts [format "macros: surface map %s at (%.3f, %.3f)" $map_orient $map_x [expr {$map_top - $map_height}]]
puts [format "macros: corridor %.1f um, channel %.1f um, north margin %.1f um" \
    $corridor [expr {$north_top - $bank_height - $south_top}] [expr {$core_top - $north_top}]]

check_macros

# LANE REGIONS
# Each lane receiver is held in a region above its pins. The four regions stand side by side in lane
# order, centred on the lane pins, each LANE_REGION_WIDTH wide (at least the lane's share of the south
# edge) and as tall as its cells need at LANE_REGION_DENSITY. A region one pin group wide grew to
# 520 um tall once the buffers held 32 words, and its clock trees then missed their skew limits.
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[regexp {^lane_\w+\[(\d+)\]$} [$bterm getName] -> bit]} {
        set lane [expr {[string match lane_data* [$bterm getName]] ? $bit / 8 : $bit}]
        set box [$bterm getBBox]
        dict lappend pin_x $lane [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set lane_centres [lmap lane {0 1 2 3} {
    expr {([tcl::mathfunc::min {*}[dict get $pin_x $lane]] + [tcl::mathfunc::max {*}[dict get $pin_x $lane]]) / 2}
}]
set lane_pitch [expr {([lindex $lane_centres 3] - [lindex $lane_centres 0]) / 3}]
set region_width [expr {max($lane_pitch, $::env(LANE_REGION_WIDTH))}]
set regions_left [expr {([lindex $lane_centres 0] + [lindex $lane_centres 3]) / 2 - 2 * $region_width}]

# Synthesis names the registers after their module but not the gates, so each region also takes
# every gate whose inputs all come from its lane's registers or from such gates: the read
# multiplexer, the pointer logic and the compares. With the registers alone, the read multiplexer
# sat above the region and about 1,200 storage outputs crossed its top edge, which overflowed
# global routing there and lengthened the storage-to-head-register paths.
set drivers {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [$net getName] [[$iterm getInst] getName]
        }
    }
}
proc lane_logic {lane} {
    set owned {}
    foreach inst [$::block getInsts] {
        if {[string match u_lane_rx$lane.* [$inst getName]]} {
            dict set owned [$inst getName] $inst
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$::block getInsts] {
            if {[dict exists $owned [$inst getName]] || [string match u_* [$inst getName]]
                || [[$inst getMaster] isBlock]} {
                continue
            }
            set inputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                incr inputs
                set net [[$iterm getNet] getName]
                if {![dict exists $::drivers $net] || ![dict exists $owned [dict get $::drivers $net]]} {
                    set inside 0
                    break
                }
            }
            if {$inside && $inputs} {
                dict set owned [$inst getName] $inst
                set grown 1
            }
        }
    }
    dict values $owned
}

foreach lane {0 1 2 3} {
    set members [lane_logic $lane]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set height [expr {$area / $::env(LANE_REGION_DENSITY) / $region_width}]
    set left [expr {$regions_left + $lane * $region_width}]
    set region [odb::dbRegion_create $block lane_rx$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] \
        [expr {round(($left + $region_width) * $dbu)}] [expr {[$core yMin] + round($height * $dbu)}]
    set group [odb::dbGroup_create $region lane_rx$lane]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "macros: region lane_rx%d %.1f x %.1f um for %d cells of %.0f um2" \
        $lane $region_width $height [llength $members] $area]
}

save_stage 4_macros
