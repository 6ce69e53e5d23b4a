source flow/setup.tcl

# AREA
# The core holds the synthesized cells and the macros at the starting utilization, as a 2:1 rectangle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set site [[[ord::get_db] findLib sky130_fd_sc_hd] findSite unithd]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)

# A release for another's slot in the chip takes that release's outline as given (DIE_AREA and
# CORE_AREA, lower left and upper right in um), and its utilization is then only reported.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    initialize_floorplan -site unithd -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
    set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]

    # OUTLINE
    # The side margins are about twice the top and bottom ones, on the site and row grid, so the die
    # keeps the core's 2:1 shape.
    set margin_x $::env(CORE_MARGIN_X)
    set margin_y $::env(CORE_MARGIN_Y)
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    initialize_floorplan -site unithd \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
source $platform/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set die_width [expr {double([$die_box dx]) / $dbu}]
set die_height [expr {double([$die_box dy]) / $dbu}]
set core_width [expr {double([$core_box dx]) / $dbu}]
set core_height [expr {double([$core_box dy]) / $dbu}]
puts [format "floorplan: %d cells %.0f um2, %d macros %.0f um2" $cell_count $cell_area $macro_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.4f:1), %.0f um2, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]

# TIE CELLS
# Synthesis shares one tie cell among many constant pins, which spans the die once placed.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

save_stage 1_floorplan
