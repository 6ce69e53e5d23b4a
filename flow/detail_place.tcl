set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies

# GRAY POINTER BUSES
# Each Gray pointer register and its synchronizer's first stage are drawn together, bit over bit, at
# the centre that global placement gave the twelve flops. Every bit then has the same short wire, and
# the first stages share one clock leaf, which keeps the spread of bit arrivals that the first stage
# sees within its limit. Left where the placer put them, one lane's bits lay up to 85 um apart and
# spread 0.86 ns at the slow corner. Legalization below moves them to free sites nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc gray_flops {pattern} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[regexp "^$pattern\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
            dict set flops $bit $inst
        }
    }
    if {[lsort -integer [dict keys $flops]] ne {0 1 2 3 4 5}} {
        error "gray buses: $pattern has the bits [lsort -integer [dict keys $flops]]"
    }
    return $flops
}
foreach lane {0 1 2 3} {
    foreach {register sync} {write_gray u_write_gray_sync read_gray u_read_gray_sync} {
        set launch [gray_flops "u_lane_rx$lane\\.$register"]
        set capture [gray_flops "u_lane_rx$lane\\.$sync\\.meta"]
        set sum_x 0
        set sum_y 0
        set width 0
        foreach inst [concat [dict values $launch] [dict values $capture]] {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set width [expr {max($width, [[$inst getMaster] getWidth])}]
        }
        # Three bits a row: the pointer's bits 0 to 2 and 3 to 5 in two rows, the first stages in the
        # two rows above them.
        set left [expr {$sum_x / 12 - 3 * $width / 2}]
        set bottom [expr {$sum_y / 12 - 2 * $row_height}]
        foreach bit {0 1 2 3 4 5} {
            set x [expr {$left + ($bit % 3) * $width}]
            set row [expr {$bit / 3}]
            [dict get $launch $bit] setLocation $x [expr {$bottom + $row * $row_height}]
            [dict get $capture $bit] setLocation $x [expr {$bottom + (2 + $row) * $row_height}]
        }
        puts [format "gray buses: lane %d %s and its first stage at (%.1f, %.1f) um" \
            $lane $register [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
    }
}

# LEGALIZATION
# A tie cell beside some cells breaks a poly spacing rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

# Legalization moves cells off their global places, so slew is repaired once more and the repairs are
# legalized in turn.
estimate_parasitics -placement
repair_design
global_connect
legalize
optimize_mirroring
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_placed_design $::flow_dir/reports

save_stage 8_detail_place
write_verilog $::flow_dir/8_detail_place.v
