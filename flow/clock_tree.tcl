source flow/setup.tcl
check_macros
check_supplies

# CLOCK TREES
# One tree for core_clk and one behind each lane clock mux, with leaves at the fanout limit. The
# tree builder spends skew on timing unless -max_skew bounds it, and timing repair then reshapes the
# tree. At 0 it plans no skew on purpose and repair keeps the balanced tree, which the specification's
# skew limits need with the SRAM clock pins counted. Leaf clusters are kept to CTS_CLUSTER_DIAMETER,
# because wide leaves in the crowded lane regions came out up to 0.5 ns late once routed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# MEMORY CLOCK GATES
# A memory clock gate drives one macro clock pin. The tree builder taps a gate early by its own delay
# (about 0.4 ns at ss), as it does for the read register's gates, so the gate must stand at the pin:
# a wire between gate and pin is seen by the macro alone. With MEMORY_GATES_AT_PINS set, each gate
# moves just outside its macro's halo, level with the clock pin, and legalization seats it there.
# The tie cell on its SCE pin goes along, because a tie left 60 um away took an antenna diode, which
# the router placed against the tie's padding, and the ECO stage's placement check then failed.
if {[info exists ::env(MEMORY_GATES_AT_PINS)] && $::env(MEMORY_GATES_AT_PINS)} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set memory_gates {}
    foreach inst [$block getInsts] {
        if {![is_memory_gate $inst]} {
            continue
        }
        set pins {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] != 1} {
            error "memory gates: [$inst getName] drives [llength $pins] macro pins"
        }
        set pin [lindex $pins 0]
        set macro [$pin getInst]
        lassign [$pin getAvgXY] found pin_x pin_y
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set margin [expr {round($::env(MACRO_HALO) * $dbu)}]
        if {$halo ne "NULL"} {
            set margin [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        }
        set master [$inst getMaster]
        set edges [list \
            [expr {$pin_x - [$box xMin]}] west \
            [expr {[$box xMax] - $pin_x}] east \
            [expr {$pin_y - [$box yMin]}] south \
            [expr {[$box yMax] - $pin_y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        set x [expr {$pin_x - [$master getWidth] / 2}]
        set y [expr {$pin_y - [$master getHeight] / 2}]
        switch $side {
            west {set x [expr {[$box xMin] - $margin - [$master getWidth]}]}
            east {set x [expr {[$box xMax] + $margin}]}
            south {set y [expr {[$box yMin] - $margin - [$master getHeight]}]}
            north {set y [expr {[$box yMax] + $margin}]}
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend memory_gates $inst $pin

        # SCE tie beside the gate
        set tie_net [[$inst findITerm SCE] getNet]
        set tie ""
        set tie_loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr tie_loads
            }
        }
        if {$tie ne "" && [string match *__conb_* [[$tie getMaster] getName]] && $tie_loads == 1} {
            set tie_x [expr {$x - [[$tie getMaster] getWidth]}]
            if {$side eq "east"} {
                set tie_x [expr {$x + [$master getWidth]}]
            }
            $tie setLocation $tie_x $y
            $tie setPlacementStatus PLACED
        }
    }

    # Every macro clock pin that is not tied off has a gate of its own.
    set clock_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set tied 0
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                incr clock_pins
            }
        }
    }
    if {[llength $memory_gates] != 2 * $clock_pins} {
        error "memory gates: [expr {[llength $memory_gates] / 2}] found for $clock_pins macro clock pins"
    }
    legalize
    foreach {inst pin} $memory_gates {
        lassign [$pin getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        puts [format "memory gates: %s %.1f um from %s/%s" [$inst getName] [expr {double($distance) / $dbu}] \
            [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
}

estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    lappend tree_options -buf_list $::env(CTS_BUF_LIST)
}
if {[info exists ::env(CTS_LEAF_BUF)] && $::env(CTS_LEAF_BUF) ne ""} {
    lappend tree_options -sink_clustering_buffer $::env(CTS_LEAF_BUF)
}
clock_tree_synthesis -sink_clustering_size $::env(MAX_FANOUT) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$tree_options
report_cts -out_file $::flow_dir/reports/9_cts.txt

# CORE TRUNK
# The tree builder drives core_clk's trunk from the port with its smallest inverters, and the trunk
# reaches the banks, where each memory gate adds its own delay to the longest branch. With
# CTS_ROOT_BUF set, the inverters of the trunk ahead of its first branch take that master. Every core
# sink is behind them, so insertion falls by the same amount everywhere and skew stays. The lane
# roots keep no tree of their own ahead of their muxes.
if {[info exists ::env(CTS_ROOT_BUF)] && $::env(CTS_ROOT_BUF) ne ""} {
    set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
    if {$root_master eq "NULL" || ![is_inverter $::env(CTS_ROOT_BUF)]} {
        error "core trunk: CTS_ROOT_BUF $::env(CTS_ROOT_BUF) is no inverter of the library"
    }
    set net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set resized {}
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match clkbuf_* [$inst getName]] || ![is_inverter [[$inst getMaster] getName]]} {
            break
        }
        lappend resized "[$inst getName] [[$inst getMaster] getName]"
        $inst swapMaster $root_master
        set net [[$inst findITerm Y] getNet]
    }
    puts "core trunk: [llength $resized] inverters to [$root_master getName]: [join $resized {, }]"
}

# MEMORY GATE LEAVES
# CTS_LEAF_BUF keeps the register leaves small, but the tree builder can also hang two memory gates
# on one small leaf, with the gates some 430 um apart along the macro rows. That wire came on top of
# the gates' own delay and put the two macro pins 0.4 ns after the earliest register. With
# MEMORY_GATE_LEAF_BUF set, every tree inverter that drives a memory gate takes that master.
if {[info exists ::env(MEMORY_GATE_LEAF_BUF)] && $::env(MEMORY_GATE_LEAF_BUF) ne ""} {
    set leaf_master [[ord::get_db] findMaster $::env(MEMORY_GATE_LEAF_BUF)]
    if {$leaf_master eq "NULL" || ![is_inverter $::env(MEMORY_GATE_LEAF_BUF)]} {
        error "memory gate leaves: MEMORY_GATE_LEAF_BUF $::env(MEMORY_GATE_LEAF_BUF) is no inverter of the library"
    }
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_memory_gate $inst]} {
            continue
        }
        set drivers [lmap iterm [[[$inst findITerm CLK] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }]
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || ![string match clkbuf_* [$driver getName]]
            || ![is_inverter [[$driver getMaster] getName]]} {
            error "memory gate leaves: [$inst getName] hangs on no inverter of the tree"
        }
        if {[$driver getMaster] ne $leaf_master} {
            lappend resized "[$driver getName] [[$driver getMaster] getName]"
            $driver swapMaster $leaf_master
        }
    }
    puts "memory gate leaves: [llength $resized] inverters to [$leaf_master getName]: [join $resized {, }]"
}

# LANE LEAVES
# The tree builder's legalization keeps its buffers out of the lane regions, so a lane leaf buffer
# can stand 150 um above its flops, and that leaf wire gave 155 ps of clock slew at the typical
# corner (limit 150). With LANE_LEAVES_IN_REGION set, a lane clock's leaf buffer whose sinks all
# belong to one region moves to their centre and joins the region's group, and legalization then
# seats it there. The core tree's leaves keep their places, since its trunk was built to them.
if {[info exists ::env(LANE_LEAVES_IN_REGION)] && $::env(LANE_LEAVES_IN_REGION)} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]
            || ![string match lane* [clock_root [$inst findITerm A]]]} {
            continue
        }
        set groups {}
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lappend groups [[$iterm getInst] getGroup]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        set group [lindex $groups 0]
        if {!$sinks || $group eq "NULL" || [llength [lsort -unique $groups]] != 1} {
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
        $group addInst $inst
        incr moved
    }
    puts "lane leaves: $moved lane clock leaf buffers moved to their flops inside a lane region"
}

estimate_parasitics -placement
check_clock_plan $::flow_dir/reports/9_clock_plan.txt

# CONSTRAINTS BEHIND THE TREE
# The trees are built in functional mode alone, where each lane root has its own clock. The port
# budgets count from the tree's mean arrival, so the constraints are read again now that it stands,
# and scan shift joins as a second mode for the repairs.
set ::clock_tree_built 1
set scan_stitched 1
read_modes
estimate_parasitics -placement
report_corner_timing $::flow_dir/reports/9_timing_before_repair.txt

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# LEGALIZATION
legalize
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_corner_timing $::flow_dir/reports/9_timing.txt
with_output_to_variable latency {report_clock_latency -corner slow}
with_output_to_variable fast_latency {report_clock_latency -corner fast}
set channel [open $::flow_dir/reports/9_clock_latency.txt w]
puts $channel "slow corner\n$latency\nfast corner\n$fast_latency"
close $channel

# MEMORY CLOCK PINS
# Late arrival at ss of each memory gate's clock pin and of its macro clock pin, against the mean of
# the core_clk registers.
if {[info exists ::env(MEMORY_GATES_AT_PINS)] && $::env(MEMORY_GATES_AT_PINS)} {
    proc core_arrival {pin} {
        with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            return ""
        }
        return $late
    }
    set sum 0.0
    set registers 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set late [core_arrival $pin]
        if {$late ne ""} {
            set sum [expr {$sum + $late}]
            incr registers
        }
    }
    set mean [expr {$sum / $registers}]
    set channel [open $::flow_dir/reports/9_memory_gates.txt w]
    puts $channel [format "core_clk registers %d, mean late arrival %.3f ns at ss" $registers $mean]
    puts $channel [format "%-50s %8s %8s %8s" gate gate_clk macro_pin vs_mean]
    foreach {inst pin} $memory_gates {
        set gate_clk [core_arrival [get_pins [$inst getName]/CLK]]
        set macro_clk [core_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
        if {$gate_clk eq "" || $macro_clk eq ""} {
            error "memory gates: no arrival of core_clk at [$inst getName] or its macro pin"
        }
        puts $channel [format "%-50s %8.3f %8.3f %+8.3f" [$inst getName] $gate_clk $macro_clk [expr {$macro_clk - $mean}]]
    }
    close $channel
}

save_stage 9_clock_tree
