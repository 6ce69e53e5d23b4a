set ::clock_tree_built 1
set scan_stitched 1
source flow/setup.tcl
check_macros
check_supplies
set block [ord::get_db_block]
set start_def [file rootname $::env(DB_IN)].def
file mkdir $::flow_dir/eco

# EXTRACTED PARASITICS
# The kit's maximum rules at the slow corner and its minimum at the fast one, as for the final views.
proc read_extraction {name} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::env(EXTRACT_RULES_[string toupper $corner])
        write_spef $::flow_dir/eco/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/eco/${name}_$corner.spef
        read_spef -corner shift_$corner $::flow_dir/eco/${name}_$corner.spef
    }
}

# ENDPOINTS UNDER THE MARGINS
# An endpoint of several path groups counts once.
proc endpoints_under {scene delay margin} {
    with_output_to_variable ends [list report_checks -path_delay $delay -corner $scene -format end \
        -group_path_count 1000000 -slack_max $margin]
    set endpoints {}
    foreach line [split $ends "\n"] {
        if {[regexp {^(\S+)\s.*\((?:VIOLATED|MET)\)$} $line -> endpoint]} {
            dict set endpoints $endpoint 1
        }
    }
    dict size $endpoints
}

proc worst_slack {scene delay} {
    with_output_to_variable ends [list report_checks -path_delay $delay -corner $scene -format end \
        -group_path_count 1 -digits 4]
    set worst ""
    foreach line [split $ends "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc report_margins {file} {
    set channel [open $file w]
    set total 0
    foreach {check delay margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
        foreach scene [timing_scenes] {
            set count [endpoints_under $scene $delay $margin]
            set line [format "%-5s %-10s worst %7.4f, %5d endpoints under %.3f" \
                $check $scene [worst_slack $scene $delay] $count $margin]
            puts $channel $line
            puts "eco: $line"
            incr total $count
        }
    }
    foreach mode [timing_modes] {
        set_mode $mode
        set line [format "electrical %-5s slew %d capacitance %d fanout %d" $mode [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
        puts $channel $line
        puts "eco: $line"
        incr total [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
    }
    set_mode func
    close $channel
    return $total
}

# LAYOUT RECORD
# Cells by master and place, fill left out, and signal nets by the pins that they join.
proc layout_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    return $cells
}

proc layout_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells that are new, resized, removed or placed elsewhere since the record, each with its kind.
proc changed_cells {before} {
    set changed {}
    set after [layout_cells]
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            dict set changed $name added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            dict set changed $name resized
        } elseif {[dict get $before $name] ne $place} {
            dict set changed $name moved
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            dict set changed $name removed
        }
    }
    return $changed
}

# A net is routed again when its pins changed or a cell on it was added, resized or moved.
proc rerouted_nets {changed nets_before} {
    set block [ord::get_db_block]
    set rerouted {}
    dict for {name pins} [layout_nets] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set rerouted $name 1
        }
    }
    dict for {name kind} $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    dict keys $rerouted
}

# TIMING ON THE ROUTED LAYOUT
read_extraction 12_final
report_corner_timing $::flow_dir/reports/13_eco_timing_before.txt
set misses [report_margins $::flow_dir/reports/13_eco_margins_before.txt]
set changed {}

# CLOCK GATE DRIVE
# A clock gate with no tree behind it drives its registers' clock pins over their whole spread, and
# timing-driven placement can spread the eight flops of a read register byte over 100 um. With
# ECO_GATE_CLOCK_SLEW set (ns at ss), each gate whose clock pins see more slew takes the next larger
# master of its family and is kept from repair, which would size it back down.
proc worst_sink_slew {inst output} {
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set weak_drivers {}
if {[info exists ::env(ECO_GATE_CLOCK_SLEW)] && $::env(ECO_GATE_CLOCK_SLEW) ne ""} {
    foreach inst [$block getInsts] {
        if {![regexp {^(sky130_fd_sc_hd__sdlclkp_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set worst [worst_sink_slew $inst GCLK]
        if {$worst > $::env(ECO_GATE_CLOCK_SLEW)} {
            set larger [dict get {1 2 2 4 4 4} $size]
            if {$larger == $size} {
                error "clock gate drive: [$inst getName] is ${family}$size and still sees $worst ns"
            }
            lappend weak_drivers $inst ${family}$larger $worst
        }
    }
}
puts "clock gate drive: [expr {[llength $weak_drivers] / 3}] gates over the slew setting"

# CLOCK LEAF DRIVE
# A leaf inverter of the tree can hold 20 flops over 150 um in the dense lane regions. With
# ECO_LEAF_CLOCK_SLEW set (ns at ss), each leaf whose clock pins see more slew takes the next larger
# inverter and is kept from repair.
set weak_leaves 0
if {[info exists ::env(ECO_LEAF_CLOCK_SLEW)] && $::env(ECO_LEAF_CLOCK_SLEW) ne ""} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]
            || ![regexp {^(sky130_fd_sc_hd__clkinv_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set worst [worst_sink_slew $inst Y]
        if {$worst > $::env(ECO_LEAF_CLOCK_SLEW)} {
            set larger [dict get {1 2 2 4 4 8 8 16 16 16} $size]
            if {$larger == $size} {
                error "clock leaf drive: [$inst getName] is ${family}$size and still sees $worst ns"
            }
            lappend weak_drivers $inst ${family}$larger $worst
            incr weak_leaves
        }
    }
}
puts "clock leaf drive: $weak_leaves leaves over the slew setting"

# REPAIR
# Fill comes out first, so that new and larger cells find free sites. Setup repair swaps no pins and
# leaves out its last pass, so that the logic and the clock tree keep their form.
if {$misses || [llength $weak_drivers]} {
    set cells_before [layout_cells]
    set nets_before [layout_nets]
    remove_fillers
    global_route -start_incremental
    foreach {inst master worst} $weak_drivers {
        puts [format "clock drive: %s %s to %s, %.3f ns at ss" [$inst getName] \
            [[$inst getMaster] getName] $master $worst]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set_dont_touch [get_cells [$inst getName]]
    }
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    global_connect
    set changed [changed_cells $cells_before]
}

# NOTHING CHANGED
# The start database and DEF are passed on as they are, so that the layout stays identical. A copy
# keeps its source's time, so each is dated now, or make would find the stage out of date.
if {![dict size $changed]} {
    foreach {source target} [list $::env(DB_IN) $::flow_dir/13_eco.odb $start_def $::flow_dir/13_eco.def] {
        file copy -force $source $target
        file mtime $target [clock seconds]
    }
    set channel [open $::flow_dir/reports/13_eco_changes.txt w]
    puts $channel "cells 0 nets 0"
    close $channel
    puts "eco: $misses items under the margins, 0 cells and 0 nets changed, [file tail $::env(DB_IN)] passed on unchanged"
    exit
}

# INCREMENTAL PLACEMENT
# Only new and resized cells may move. Every other placed cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed [changed_cells $cells_before]

# INCREMENTAL ROUTING
set rerouted [rerouted_nets $changed $nets_before]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set bottom_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::flow_dir/reports/13_eco_route_drc.rpt -verbose 1

# ANTENNAS
# Rerouted long nets can break the rule again, so diodes and routing are repeated a few rounds.
set antennas [check_antennas -report_file $::flow_dir/reports/13_eco_antennas.txt]
for {set round 1} {$antennas && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::flow_dir/reports/13_eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::flow_dir/reports/13_eco_antennas.txt]
}
puts "antennas: $antennas nets break the rule"
set channel [open $::flow_dir/reports/13_eco_route_drc.rpt r]
puts "router: [regexp -all {violation type:} [read $channel]] violations left"
close $channel

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# CHECKS
check_scan_chains
check_scan_enable $::env(MAX_FANOUT)

# CHANGES
# Diodes of the antenna rounds count as added cells.
set changed [changed_cells $cells_before]
set rerouted [rerouted_nets $changed $nets_before]
set counts {}
set channel [open $::flow_dir/reports/13_eco_changes.txt w]
foreach name [lsort [dict keys $changed]] {
    set kind [dict get $changed $name]
    dict incr counts $kind
    set inst [$block findInst $name]
    puts $channel [format "%-8s %s %s" $kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]]
}
foreach name [lsort $rerouted] {
    puts $channel "rerouted $name"
}
puts $channel "cells [dict size $changed] nets [llength $rerouted]"
close $channel
puts "eco: [dict size $changed] cells changed ($counts), [llength $rerouted] nets routed again"

save_stage 13_eco

# TIMING AFTER THE ECO
# The database is written first, since extraction may drop the router's patches.
read_extraction 13_eco
report_corner_timing $::flow_dir/reports/13_eco_timing_after.txt
report_margins $::flow_dir/reports/13_eco_margins_after.txt
