# TIMING MODES
# Functional mode is timed at both corners, in the scenes slow and fast. Once the scan chains are
# stitched, scan shift is timed beside it in the scenes shift_slow and shift_fast, so that repair
# sees the chains and the reset bypass as well. Reading again, as behind the clock tree, reads both
# files anew.
proc read_modes {} {
    set_mode func
    read_constraints $::env(FLOW_SDC)
    check_constraints
    if {[info exists ::scan_stitched]} {
        set_mode shift
        if {![info exists ::shift_scenes]} {
            define_scene shift_slow -mode shift -liberty $::slow_libs
            define_scene shift_fast -mode shift -liberty $::fast_libs
            set ::shift_scenes {shift_slow shift_fast}
        }
        read_constraints $::env(SCAN_SDC)
        check_constraints
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode [timing_modes] {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

proc timing_modes {} {
    expr {[info exists ::scan_stitched] ? {func shift} : {func}}
}

proc timing_scenes {} {
    expr {[info exists ::scan_stitched] ? {slow fast shift_slow shift_fast} : {slow fast}}
}

# CONSTRAINTS
# Any warning while the constraints are read fails the stage, so that a name or an exception that
# matches nothing stops the flow.
proc read_constraints {sdc} {
    with_output_to_variable text [list read_sdc $sdc]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        error "constraints: $sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc timed_from_port {name} {
    expr {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0}
}

proc timed_to_pin {name} {
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_pins $name]
    }
    expr {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0}
}

proc held_by_tie_cell {name} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match *__conb_* [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

# An input whose every load is an arc that case analysis turns off, as a lane clock pin is in scan
# shift, reaches nothing. Buffers and inverters that the tree builder puts in front of the lane clock
# mux are followed to their own loads.
proc blocked_by_constants {name} {
    with_output_to_variable edges {report_disabled_edges}
    set net [get_nets -quiet -of_objects [get_ports $name]]
    if {$net eq ""} {
        return 0
    }
    return [net_blocked_by_constants $net $edges 0]
}

proc net_blocked_by_constants {net edges depth} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || $depth > 8} {
        return 0
    }
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        set inst [get_full_name $cell]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        # An antenna diode has no output, so it passes nothing on.
        if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
            continue
        }
        if {[is_buffer $master] || [is_inverter $master]} {
            set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set next [get_nets -quiet -of_objects $output]
            if {$next eq "" || ![net_blocked_by_constants $next $edges [expr {$depth + 1}]]} {
                return 0
            }
            continue
        }
        set port [get_property $pin lib_pin_name]
        if {![regexp -line "^[regsub -all {[][$\\.*+?(){}^|]} $inst {\\&}] $port \\S+ constant" $edges]} {
            return 0
        }
    }
    return 1
}

# An input that drives no pin, as the request word's reserved bits, counts as an endpoint once its
# delay names a reference pin.
proc drives_nothing {name} {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} {
        return 0
    }
    set net [get_nets -quiet -of_objects $port]
    expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}
}

# check_setup counts an endpoint or an input that only a set_max_delay times as unconstrained, an input
# that drives nothing as an endpoint, an input that case analysis cuts off as missing its delay, and a
# tied-off macro clock as unclocked. Each such item is looked up before it is let pass. Anything else
# that check_setup reports fails the stage.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    set kind ""
    set failures {}
    set passed 0
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.?$} $line -> kind]} {
            continue
        }
        if {![regexp {^\s+(\S.*)$} $line -> name] || $kind eq ""} {
            lappend failures "unread line: $line"
            continue
        }
        set name [string trim $name]
        if {[regexp {input ports? missing set_input_delay} $kind] && [timed_from_port $name]} {
            incr passed
        } elseif {[regexp {input ports? missing set_input_delay} $kind] && [blocked_by_constants $name]} {
            incr passed
        } elseif {[regexp {unconstrained endpoints?} $kind] && [timed_to_pin $name]} {
            incr passed
        } elseif {[regexp {unconstrained endpoints?} $kind] && [drives_nothing $name]} {
            incr passed
        } elseif {[regexp {unclocked register/latch pins?} $kind] && [held_by_tie_cell $name]} {
            incr passed
        } else {
            lappend failures "$kind: $name"
        }
    }
    puts "constraints: $passed items of check_setup are timed by set_max_delay, unused, cut off by case analysis or tied off"
    if {[llength $failures]} {
        puts [join $failures "\n"]
        error "constraints: check_setup found [llength $failures] faults, the first: [lindex $failures 0]"
    }
}

# MACROS
# Every macro is placed and fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        error "macros: the design has no macros"
    }
    set boxes {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "macros: $name is [$inst getPlacementStatus], not FIRM"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name at ($x, $y) is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    puts "macros: [llength $macros] placed, fixed, inside the core and apart"
}

# SUPPLIES
# Every supply pin of every instance sits on a supply net of its own kind.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are not on a supply net, the first: [lindex $open 0]"
    }
    puts "supplies: every supply pin is connected"
}

# STAGE RESULTS
# LEGALIZATION WITH REGIONS
# The legalizer keeps cells that belong to no group out of a region, so buffers that the clock tree
# builder or a repair put inside a lane region were pushed to its edge: every lane clock leaf stood
# above its region and drove its flops from up to 150 um away. Before legalizing, each cell that
# stands inside a region and belongs to no group joins that region's group, so it stays near the
# place its step chose.
proc legalize {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
            error "legalize: region [$region getName] has no group"
        }
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED SUGGESTED UNPLACED}
                || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
    }
    puts "legalize: $joined cells inside a region joined its group"
    detailed_placement
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# PLACEMENT REPORTS
# Cells by kind, area figures and the slow corner's setup slack for each path group.
proc report_placed_design {folder} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set kinds {}
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set kind macro
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {__tapvpwrvgnd} $name]} {
            set kind tap
            set tap_area [expr {$tap_area + $area}]
        } elseif {[regexp {__(fill|decap)_\d+$} $name]} {
            set kind fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            switch -regexp -- $name {
                {__s(e)?df} { set kind scan_flop }
                {__(df|edf)} { set kind flop }
                {__(s)?dlclkp} { set kind clock_gate }
                {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} { set kind buffer }
                {__(inv|clkinv)} { set kind inverter }
                {__conb} { set kind tie }
                {__diode} { set kind diode }
                default { set kind logic }
            }
        }
        dict incr kinds $kind
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    set channel [open $folder/placed_design.txt w]
    dict for {kind count} $kinds {
        puts $channel [format "cells %-12s %6d" $kind $count]
    }
    set others [expr {[dict get $kinds macro] + [dict get $kinds tap] + ([dict exists $kinds fill] ? [dict get $kinds fill] : 0)}]
    puts $channel [format "placed_cells %d" [expr {[tcl::mathop::+ {*}[dict values $kinds]] - $others}]]
    puts $channel [format "cell_area_um2 %.0f" $cell_area]
    puts $channel [format "macro_area_um2 %.0f" $macro_area]
    puts $channel [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $channel [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $channel [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    puts $channel [format "utilization_without_taps_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    puts $channel [format "electrical_violations slew %d capacitance %d fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

    with_output_to_variable ends {report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -slack_max 0.0}
    set group ""
    set slacks {}
    foreach line [split $ends "\n"] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
            dict set slacks $group {}
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    with_output_to_variable worst {report_checks -path_delay max -corner slow -format end -group_path_count 1}
    foreach line [split $worst "\n"] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
            continue
        }
        if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> slack]} {
            set failing [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : {}}]
            puts $channel [format "setup_slow %-14s wns %7.3f tns %9.3f failing %d" $group $slack \
                [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}] [llength $failing]]
        }
    }
    close $channel
    puts [read [set channel [open $folder/placed_design.txt r]]]
    close $channel

    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $folder/setup_slow.txt
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $folder/hold_fast.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}

# BUFFERS AND INVERTERS
# Kit cells that pass a signal on unchanged or inverted, as repair, hold repair and the tree insert them.
proc is_buffer {master} {
    regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master
}

proc is_inverter {master} {
    regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master
}

# CLOCK ROOTS
# A register's clock pin is followed back through buffers, inverters and clock gates to a lane clock
# mux (lane0 to lane3) or to the core_clk port (core).
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} {
                return core
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_lane_clock_mux(\d)\.} [$inst getName] -> lane]} {
            return lane$lane
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "clock root: [$inst getName] ($master) stands in the clock path of [[$iterm getInst] getName]"
        }
    }
    error "clock root: the clock of [[$iterm getInst] getName] reaches no clock source"
}

# SCAN
# A chain is traced from its scan_out port back to its scan_in port. Nets are followed back through
# the buffers and inverter pairs that repair inserts. The source is returned as {port NAME} or
# {pin ITERM}, and as {} behind an odd number of inverters or on an open net.
proc scan_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [expr {$inverted ? {} : [list port [$bterm getName]]}]
            }
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $master]} {
            return [expr {$inverted ? {} : [list pin $driver]}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc is_scan_flop {inst} {
    regexp {__s(e)?df[a-z]+_\d+$} [[$inst getMaster] getName]
}

proc is_first_stage {inst} {
    regexp {\.meta(\\?\[\d+\\?\])?(\$|$)} [$inst getName]
}

# Chains 0 to 3 hold the registers of lanes 0 to 3 and chains 4 to 7 the core registers, in four
# lengths that differ by one at most. Every scan flop is on exactly one chain, and no chain ends on
# a synchronizer's first stage.
proc check_scan_chains {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
        }
    }
    set seen {}
    set core_lengths {}
    foreach bit {0 1 2 3 4 5 6 7} {
        set want [expr {$bit < 4 ? "lane$bit" : "core"}]
        set port [$block findBTerm "scan_out\[$bit\]"]
        set from [scan_source [$port getNet]]
        set length 0
        while {$from ne [list port "scan_in\[$bit\]"]} {
            lassign $from kind pin
            if {$kind ne "pin" || [[$pin getMTerm] getName] ne "Q"} {
                error "scan: chain $bit breaks after $length flops, at [expr {$from eq {} ? {an open or inverted net} : $from}]"
            }
            set flop [$pin getInst]
            set name [$flop getName]
            if {$length == 0 && [is_first_stage $flop]} {
                error "scan: chain $bit ends on the synchronizer's first stage $name"
            }
            if {![dict exists $flops $name] || [dict get $flops $name] ne $want} {
                error "scan: chain $bit holds $name, which is no $want scan flop"
            }
            if {[dict exists $seen $name]} {
                error "scan: $name is on chains [dict get $seen $name] and $bit"
            }
            dict set seen $name $bit
            incr length
            set from [scan_source [[$flop findITerm SCD] getNet]]
        }
        if {$bit >= 4} {
            lappend core_lengths $length
        }
        puts [format "scan: chain %d %-5s %5d flops" $bit $want $length]
    }
    if {[dict size $seen] != [dict size $flops]} {
        error "scan: [expr {[dict size $flops] - [dict size $seen]}] scan flops are on no chain"
    }
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        error "scan: core chains of $core_lengths flops are not balanced"
    }
    puts "scan: [dict size $seen] flops on 8 chains"
}

# A memory clock gate is a clock gate whose output drives only macro clock pins. Scan enable reaches
# its GATE pin through one logic cell, which shuts it during shift, and its SCE pin is tied off.
proc is_memory_gate {inst} {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        incr loads
    }
    expr {$loads > 0}
}

# Loads of a net behind the buffers that repair inserts.
proc loads_behind_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_behind_buffers [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc shuts_memory_gates {inst} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set loads [loads_behind_buffers [$output getNet]]
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "GATE" || ![is_memory_gate [$iterm getInst]]} {
            return 0
        }
    }
    llength $loads
}

# The scan enable tree keeps every net at the fanout limit or under, antenna diodes counted, and
# reaches every SCE pin without inversion, but those of the memory clock gates.
proc check_scan_enable {limit} {
    set worst 0
    set sinks 0
    set inverted 0
    set memory_gates 0
    set pending [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net odd
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master] || [is_inverter $master]} {
                set inverting [is_inverter $master]
                set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inverting ? !$odd : $odd}]]
                }
            } elseif {[string match *__diode_* $master]} {
                continue
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr sinks
                incr inverted $odd
            } elseif {[set shut [shuts_memory_gates $inst]]} {
                incr memory_gates $shut
            } else {
                error "scan enable: [$inst getName] ($master) stands in the scan_en tree"
            }
        }
        set worst [expr {max($worst, $loads)}]
    }
    set pins 0
    set memory_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCE] eq "NULL"} {
            continue
        }
        if {[is_memory_gate $inst]} {
            incr memory_pins
        } else {
            incr pins
        }
    }
    if {$worst > $limit || $inverted || $sinks != $pins || $memory_gates != $memory_pins} {
        error "scan enable: largest fanout $worst (limit $limit), $inverted of $sinks SCE pins inverted, $pins SCE pins in the design, $memory_gates of $memory_pins memory clock gates shut by it"
    }
    if {$memory_pins} {
        puts "scan enable: $sinks SCE pins, $memory_gates memory clock gates shut, largest fanout $worst"
    } else {
        puts "scan enable: $sinks SCE pins, largest fanout $worst"
    }
}

# CORNER TIMING
# Worst and total negative slack, and the count of failing endpoints, for setup and hold in each
# scene (mode and corner), over all path groups.
proc corner_slack {corner delay} {
    with_output_to_variable ends [list report_checks -path_delay $delay -corner $corner -format end \
        -group_path_count 1000000 -slack_max 0.0]
    set failing {}
    foreach line [split $ends "\n"] {
        if {[regexp {^(\S+).*\s(-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} {
            if {![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint]} {
                dict set failing $endpoint $slack
            }
        }
    }
    with_output_to_variable worst [list report_checks -path_delay $delay -corner $corner -format end -group_path_count 1]
    set wns ""
    foreach line [split $worst "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> slack] && ($wns eq "" || $slack < $wns)} {
            set wns $slack
        }
    }
    set tns [expr {[dict size $failing] ? [tcl::mathop::+ {*}[dict values $failing]] : 0.0}]
    list $wns $tns [dict size $failing]
}

proc report_corner_timing {file} {
    set channel [open $file w]
    foreach {check delay} {setup max hold min} {
        foreach corner [timing_scenes] {
            lassign [corner_slack $corner $delay] wns tns count
            set line [format "%-5s %-10s wns %7.3f tns %9.3f failing %d" $check $corner $wns $tns $count]
            puts $channel $line
            puts "timing: $line"
        }
    }
    close $channel
}

# CONGESTION
# The router's congestion report lists each overfull gcell edge. Overflow is summed on tiles of
# 100 um and the worst tiles are listed.
proc report_congestion {report file} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set tiles {}
    set kinds {}
    set pattern {violation type: (\w+) congestion\s+srcs: ([^\n]*)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
    foreach {match kind nets capacity usage over x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
        set tile [format "%4d %4d" [expr {int(($x1 + $x2) / 200)}] [expr {int(($y1 + $y2) / 200)}]]
        dict incr tiles $tile $over
        dict incr kinds $kind $over
    }
    set channel [open $file w]
    puts $channel "overflow by direction: $kinds"
    puts $channel "tile (100 um, x y from the die origin) and overflow tracks:"
    foreach {tile over} [lrange [lsort -integer -decreasing -stride 2 -index 1 $tiles] 0 39] {
        lassign $tile x y
        puts $channel [format "  %5d %5d um  %4d" [expr {$x * 100}] [expr {$y * 100}] $over]
    }
    close $channel
    puts "congestion: overflow $kinds on [dict size $tiles] tiles of 100 um"
}

# CLOCK PLAN
# Latest and earliest late arrival of a clock's rising edge over the registers and macro clock pins
# that it reaches in the current mode, at one corner: {latest earliest sinks latest_pin earliest_pin}.
proc clock_spread {clock corner} {
    set latest {0.0 ""}
    set earliest {1e9 ""}
    set sinks 0
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach cell [get_cells *] {
        if {[string match sky130_sram_* [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/clk*]
        }
    }
    foreach pin [lsort -unique $pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            continue
        }
        incr sinks
        if {$late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$late < [lindex $earliest 0]} {
            set earliest [list $late [get_full_name $pin]]
        }
    }
    list [lindex $latest 0] [lindex $earliest 0] $sinks [lindex $latest 1] [lindex $earliest 1]
}

# Each tree is held to its plan at the slow corner, before repair and routing, which were seen to add
# up to 0.5 ns of insertion and 0.3 ns of skew. A tree beyond its plan stops the flow here.
proc check_clock_plan {file} {
    set channel [open $file w]
    set failures {}
    foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
        lassign [expr {$clock eq "core_clk" ? $::env(CORE_CLOCK_PLAN) : $::env(LANE_CLOCK_PLAN)}] insertion_plan skew_plan
        lassign [clock_spread $clock slow] latest earliest sinks latest_pin earliest_pin
        if {!$sinks} {
            error "clock plan: $clock reaches no register"
        }
        set line [format "%-9s %5d sinks, insertion %.3f (plan %.2f), skew %.3f (plan %.2f) ns, latest %s, earliest %s" \
            $clock $sinks $latest $insertion_plan [expr {$latest - $earliest}] $skew_plan $latest_pin $earliest_pin]
        puts $channel $line
        puts "clock plan: $line"
        if {$latest > $insertion_plan || $latest - $earliest > $skew_plan} {
            lappend failures $clock
        }
    }
    close $channel
    if {[llength $failures]} {
        error "clock plan: the trees of $failures miss their plan, see $file"
    }
}
