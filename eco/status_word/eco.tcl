set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(SW_DEF_IN)
source $::env(SW_CHANGES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(SW_OUT_DIR)
file mkdir $out_dir/reports

# NAMES
# The change list names cells as the netlist does, u_a.b[3]$_DFF_P_; the database escapes the
# brackets.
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

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    return $net
}

proc find_pin {reference} {
    set split [string last / $reference]
    set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $reference in the layout"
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

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc net_pins {} {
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

proc open_inputs {} {
    set count 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

set nets_before [net_pins]
set open_before [open_inputs]

# SPARE GROUPS
# A group is the cells that share a tie net, spare_gNN_low. Its free cells are those whose inputs
# all sit on that net and whose outputs drive nothing.
set groups {}
foreach net [$block getNets] {
    if {![regexp {^(spare_g\d+)_low$} [$net getName] -> group]} {
        continue
    }
    set free {}
    set members {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set members $inst [centre $inst]
        if {[$iterm isOutputSignal]} {
            dict set groups $group tie $inst
            continue
        }
        set idle 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {$other_net ne $net} {
                set idle 0
            }
        }
        if {$idle} {
            dict set free $inst 1
        }
    }
    set points [dict values $members]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set groups $group place [list $x $y]
    dict set groups $group low $net
    dict set groups $group free [dict keys $free]
}
puts "eco: [dict size $groups] spare groups"

proc free_cell {group kind} {
    foreach inst [dict get $::groups $group free] {
        if {[regexp "__${kind}_\\d+\$" [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc take_cell {group inst} {
    set free [dict get $::groups $group free]
    dict set ::groups $group free [lsearch -all -inline -not -exact $free $inst]
}

# SOURCES
# A source of the old value or of the term must have room for one more load and a driver of strength
# 2 or more, since its new branch runs to a spare group. Flops are left out, as their outputs slow.
proc strength {inst} {
    if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> size]} {
        return $size
    }
    return 0
}

proc usable_sources {names} {
    set result {}
    foreach name $names {
        set net [find_net $name]
        set driver [[net_driver $net] getInst]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[strength $driver] < 2 || $loads + 1 > $::env(MAX_FANOUT)
            || [regexp {__s?e?df|__s?dl} [[$driver getMaster] getName]]} {
            continue
        }
        lappend result [list $net $driver]
    }
    return $result
}

proc nearest {place sources} {
    set best ""
    foreach source $sources {
        set gap [distance $place [centre [lindex $source 1]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [lindex $source 0]]
        }
    }
    return $best
}

# CHOICE OF SITES, GROUPS AND GATES
# Each change is new = old & !term at a site of the change list. A mux2_2 gives it in one cell from
# the term (S = term, A0 = old, A1 = the group's tie-low); a nand2_2 and an inv_2 give it from the
# term's complement. Of every site, structure and group, the choice takes the least new wire: from
# the group to the pins that move and to the nearest sources of the old value and of the term.
set options {}
set index 0
foreach change $sw_changes {
    lassign $change endpoints alternatives
    set candidates {}
    foreach alternative $alternatives {
        lassign $alternative moved_pins old_names terms
        set moved [lmap pin $moved_pins {find_pin $pin}]
        set old_sources [usable_sources $old_names]
        foreach structure {mux nand} polarity {1 0} {
            set term_sources [usable_sources [lmap term $terms {
                expr {[lindex $term 1] == $polarity ? [lindex $term 0] : [continue]}
            }]]
            dict for {group data} $groups {
                set place [dict get $data place]
                set old [nearest $place $old_sources]
                set term [nearest $place $term_sources]
                if {$old eq "" || $term eq ""} {
                    continue
                }
                set wire [expr {[lindex $old 0] + [lindex $term 0]}]
                foreach pin $moved {
                    incr wire [distance $place [centre [$pin getInst]]]
                }
                lappend candidates [list $wire $group $structure $moved [lindex $old 1] [lindex $term 1]]
            }
        }
    }
    if {![llength $candidates]} {
        error "eco: no site of change $index has sources with room"
    }
    dict set options $index [lsort -integer -index 0 $candidates]
    incr index
}

proc cells_needed {structure} {
    expr {$structure eq "mux" ? {mux2} : {nand2 inv}}
}

# The changes are few, so every combination of their ten best options is tried.
set best ""
proc assign {index chosen cost} {
    if {$index == [dict size $::options]} {
        if {$::best eq "" || $cost < [lindex $::best 0]} {
            set ::best [list $cost $chosen]
        }
        return
    }
    foreach option [lrange [dict get $::options $index] 0 9] {
        lassign $option wire group structure
        set wanted [cells_needed $structure]
        foreach earlier $chosen {
            if {[lindex $earlier 1] eq $group} {
                lappend wanted {*}[cells_needed [lindex $earlier 2]]
            }
        }
        set fits 1
        foreach kind [lsort -unique $wanted] {
            set count [llength [lsearch -all -exact $wanted $kind]]
            set have 0
            foreach inst [dict get $::groups $group free] {
                if {[regexp "__${kind}_\\d+\$" [[$inst getMaster] getName]]} {
                    incr have
                }
            }
            if {$have < $count} {
                set fits 0
            }
        }
        if {$fits} {
            assign [expr {$index + 1}] [concat $chosen [list $option]] [expr {$cost + $wire}]
        }
    }
}
assign 0 {} 0
if {$best eq ""} {
    error "eco: no spare groups hold the cells of the change"
}

# EDITS
# Spare inputs leave the tie net for their new nets; the mux's A1 stays on it as the constant 0.
set change_list {}
set report {}
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set count 0
foreach option [lindex $best 1] {
    lassign $option wire group structure moved old term
    set label eco_status_word_$count
    incr count
    set output [new_net $label]
    set old_name [$old getName]
    if {$structure eq "mux"} {
        set mux [free_cell $group mux2]
        take_cell $group $mux
        move_pin [$mux findITerm A0] $old
        move_pin [$mux findITerm S] $term
        [$mux findITerm X] connect $output
        set used [list $mux]
        set gates "[$mux getName] (mux2_2): S = [$term getName], A0 = $old_name, A1 = [[dict get $groups $group low] getName]"
    } else {
        set nand [free_cell $group nand2]
        take_cell $group $nand
        set inverter [free_cell $group inv]
        take_cell $group $inverter
        set inner [new_net ${label}_n]
        move_pin [$nand findITerm A] $old
        move_pin [$nand findITerm B] $term
        [$nand findITerm Y] connect $inner
        move_pin [$inverter findITerm A] $inner
        [$inverter findITerm Y] connect $output
        set used [list $nand $inverter]
        set gates "[$nand getName] (nand2_2): A = $old_name, B = [$term getName]; [$inverter getName] (inv_2) after it"
    }
    set pins {}
    foreach pin $moved {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] (was on [[$pin getNet] getName])"
        move_pin $pin $output
    }
    foreach inst $used {
        lappend change_list [list spare [$inst getName]]
        puts [format "eco: %s at %s %s" [$inst getName] [microns [lindex [centre $inst] 0]] [microns [lindex [centre $inst] 1]]]
    }
    foreach pin $moved {
        lappend change_list [list gate [[$pin getInst] getName]]
    }
    set line "[$output getName] = $old_name & !term: $gates; drives [join $pins {, }]; group $group, estimated wire [microns $wire] um"
    lappend report $line
    puts "eco: $line"
}

# Nets whose pins changed are routed again, and every other net keeps its wiring.
set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    lappend change_list [list net $name]
}
puts "eco: [llength $changed] nets change their pins: [join $changed {, }]"

# OLD LOGIC
# A gate that lost its loads stays in place with its inputs wired; no input may be left open.
if {[open_inputs] != $open_before} {
    error "eco: the edits left [expr {[open_inputs] - $open_before}] more inputs open"
}
foreach name $changed {
    set net [$block findNet $name]
    set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]}]
    if {!$loads} {
        set driver [net_driver $net]
        puts "eco: [[$driver getInst] getName] drives nothing now and stays in place"
        lappend report "[[$driver getInst] getName] drives nothing now and stays in place, its inputs wired"
    }
}

# HELD WIRING
# The router moves wires of other nets and clock trunks even when they are fixed. Each held net is
# made special, with its shapes as special wires, so that the router takes them as obstacles only.
# The shapes are decoded from the wire: a segment of a path extends half its width past each end
# unless the point gives its own extension, and a patch is placed from the last point.
proc wire_shapes {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set count 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set count 0
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            lassign [$wire getCoord [$decoder getJunctionValue]] x y
            set ext [expr {$width / 2}]
            set count 1
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] next_x next_y
                set next_ext [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] next_x next_y next_ext
            }
            if {$count} {
                set half [expr {$width / 2}]
                if {$next_y == $y} {
                    set low [expr {min($x, $next_x) - ($x < $next_x ? $ext : $next_ext)}]
                    set high [expr {max($x, $next_x) + ($x < $next_x ? $next_ext : $ext)}]
                    lappend shapes [list $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
                } else {
                    set low [expr {min($y, $next_y) - ($y < $next_y ? $ext : $next_ext)}]
                    set high [expr {max($y, $next_y) + ($y < $next_y ? $next_ext : $ext)}]
                    lappend shapes [list $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
                }
            }
            lassign [list $next_x $next_y $next_ext] x y ext
            incr count
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend shapes [list $via $x $y]
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set ext [expr {$width / 2}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # OpenROAD's own Tcl cannot return a patch, so the patch is then not held, and counted.
            if {[catch {$decoder getRect} rect]} {
                incr ::patches_lost
                continue
            }
            lassign $rect x1 y1 x2 y2
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $shapes
}

set held {}
set patches_lost 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        odb::dbSBox_create $special {*}$shape NONE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [$net getName]
}
puts "eco: [llength $held] nets held as special wiring"
if {$patches_lost} {
    puts "eco: $patches_lost wire patches not held, which the DRC of the result must cover"
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ROUTING OF THE CHANGED NETS
# Antenna faults are cured by jumpers alone, so that no diode is added. ECO_ROUTE_OPTIONS, where the
# tools' settings give it, holds the detailed router's own option for the same. A cell added all
# the same stops the stage.
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -congestion_report_file $out_dir/reports/congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
set route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : {}}]
detailed_route {*}$route_options -output_drc $out_dir/reports/route_drc.rpt -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: routing added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
set channel [open $out_dir/reports/route_drc.rpt r]
puts "router: [regexp -all {violation type:} [read $channel]] violations left"
close $channel
set antennas [check_antennas -report_file $out_dir/reports/antennas.txt]
puts "antennas: $antennas nets break the rule"

# CHANGE LIST
set channel [open $out_dir/reports/change_list.tsv w]
foreach item $change_list {
    puts $channel [join $item \t]
}
close $channel
set channel [open $out_dir/reports/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
set channel [open $out_dir/reports/eco.txt w]
puts $channel [join $report \n]
close $channel

# Only the changed nets' wiring leaves this session: the held nets lose their special copies, and the
# splice step takes the changed nets into the release's own DEF text.
foreach name $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
}
write_def $out_dir/route.def
