set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set failures 0
set skipped {}

# LIMITS
# The specification's outline and starting utilization, held here rather than read from the flow's
# settings, so that a wrong setting fails.
set outline_ratio 2.0
set start_utilization 46.0
set bank_margin 40.0   ;# from the core edges, at least
set bank_gap 60.0
set bank_channel 120.0 ;# at least
set row_grid 6.9       ;# the channel and the north margin may grow by up to this
set phy_offset 1362.75 ;# the PHY's west edge east of the die's west edge
set lane_pin_tolerance 2.76 ;# half the pin pitch

# The surface map is found by the flow's master setting. A map master listed here must turn its
# port-0 data face and its control face (csb0) to the sides given.
set map_master $::env(MACRO_MAP_MASTER)
set map_faces {
    sky130_sram_1kbyte_1rw1r_32x256_8 {north west}
}

proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/$map_master.lef
set known_libs [[ord::get_db] getLibs]
read_lef $::env(CHECK_PHY_VIEW)

# The flow's settings come from the environment, as make exports them, with PLACED_DEF and
# FLOORPLAN_DEF (the first floorplan) naming the layouts.
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# STARTING UTILIZATION
# Synthesized cells and macros over the core, as the first floorplan lists them.
set channel [open $::env(FLOORPLAN_DEF) r]
set text [read $channel]
close $channel
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set used 0.0
foreach {line name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "utilization: no LEF for $master"
    }
    set used [expr {$used + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set utilization [expr {100.0 * $used / [box_area $core]}]
verdict utilization [expr {abs($utilization - $start_utilization) <= 0.5}] \
    [format "%.2f%% of the core at the floorplan, target %.0f%%" $utilization $start_utilization]

# OUTLINE
foreach {name box} [list core $core die $die] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    verdict outline_$name [expr {abs($ratio - $outline_ratio) <= 0.01 * $outline_ratio}] \
        [format "%s %.2f x %.2f um, %.4f:1" $name [microns [$box dx]] [microns [$box dy]] $ratio]
}

# PHY PIN VIEW
# The PHY's pins are its shapes on the north edge, which faces the block. Taken west to east, they
# give the lane pins' order ahead of the table's south rows.
set phy_masters {}
foreach lib [[ord::get_db] getLibs] {
    if {$lib ni $known_libs} {
        lappend phy_masters {*}[$lib getMasters]
    }
}
if {[llength $phy_masters] != 1} {
    error "phy: $::env(CHECK_PHY_VIEW) holds [llength $phy_masters] macros, not one"
}
set phy [lindex $phy_masters 0]
set phy_pins {}
set off_edge {}
foreach mterm [$phy getMTerms] {
    set facing {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] == [$phy getHeight]} {
                lappend facing $box
            }
        }
    }
    if {[llength $facing] != 1} {
        lappend off_edge [$mterm getName]
        continue
    }
    set box [lindex $facing 0]
    lappend phy_pins [list [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [[$box getTechLayer] getName]]
}
set phy_pins [lsort -real -index 1 $phy_pins]
verdict phy_view [expr {[$phy getType] eq "BLOCK" && [llength $phy_pins] && ![llength $off_edge]}] \
    [format "%s, class %s, %.2f x %.2f um, %d pins on the north edge%s" [$phy getName] [$phy getType] \
        [microns [$phy getWidth]] [microns [$phy getHeight]] [llength $phy_pins] \
        [expr {[llength $off_edge] ? ", [llength $off_edge] off it, such as [lindex $off_edge 0]" : ""}]]

# PIN SIDES AND ORDER
set channel [open $::env(PIN_ORDER) r]
gets $channel
set expected [dict create south [lmap pin $phy_pins {lindex $pin 0}]]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] edge group port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend expected $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend expected $edge $port
    }
}
close $channel

set placed {}
set pin_at {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend placed $edge [list [$bterm getName] [expr {$edge in {south north} ? $x : $y}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set pin_at [$bterm getName] [list $edge $x $layer]
}
foreach edge {south west east north} {
    set want [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]
    set have [expr {[dict exists $placed $edge] ? [lmap pin [lsort -integer -index 1 [dict get $placed $edge]] {lindex $pin 0}] : {}}]
    set source [expr {$edge eq "south" ? "the PHY view and the table" : "the table"}]
    verdict pins_$edge [expr {$want eq $have}] \
        "[llength $have] pins, [expr {$want eq $have ? "in the order of $source" : "not as $source list them"}]"
}

# LANE PINS
# Each lane pin is on the south edge opposite its PHY pin, on the same layer.
set phy_west [expr {[$die xMin] + round($phy_offset * [$block getDbUnitsPerMicron])}]
set worst 0.0
set misplaced {}
foreach pin $phy_pins {
    lassign $pin name phy_x phy_layer
    if {![dict exists $pin_at $name]} {
        lappend misplaced "$name is no pin of the block"
        continue
    }
    lassign [dict get $pin_at $name] edge x layer
    set distance [microns [expr {abs($x - $phy_west - $phy_x)}]]
    set worst [expr {max($worst, $distance)}]
    if {$edge ne "south" || $layer ne $phy_layer || $distance > $lane_pin_tolerance} {
        lappend misplaced [format "%s is %.2f um from its PHY pin on the %s edge on %s" $name $distance $edge $layer]
    }
}
set lane_layers [lsort -unique [lmap pin $phy_pins {lindex $pin 2}]]
if {[llength $misplaced]} {
    verdict lane_pins 0 "[llength $misplaced] of [llength $phy_pins] not opposite their PHY pins, such as [lindex $misplaced 0]"
} else {
    verdict lane_pins 1 [format "%d opposite their PHY pins on %s, at most %.2f um off, tolerance %.2f um" \
        [llength $phy_pins] [join $lane_layers ", "] $worst $lane_pin_tolerance]
}

# MACROS
# North row data pins face south, south row data pins face north; bank b+4 lies under bank b.
proc pin_face {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set banks {}
set map ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_bank(\d+)\.} [$inst getName] -> index]} {
        dict set banks $index $inst
    } elseif {$master eq $map_master} {
        set map $inst
    }
}
verdict macro_count [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7} && $map ne ""}] \
    "[dict size $banks] banks and [expr {$map ne {}}] surface map"

set margin $bank_margin
set gap $bank_gap
dict for {index inst} $banks {
    set north [expr {$index < 4}]
    set orient [$inst getOrient]
    set allowed [expr {$north ? {R0 MY} : {MX R180}}]
    set side [pin_face $inst dout0\[0\]]
    verdict bank${index}_orientation [expr {$orient in $allowed && $side eq ($north ? "south" : "north")}] \
        "$orient, data pins on the $side face"
    if {!$north && [dict exists $banks [expr {$index - 4}]]} {
        set above [[dict get $banks [expr {$index - 4}]] getBBox]
        set below [$inst getBBox]
        verdict bank${index}_column [expr {[$above xMin] == [$below xMin]}] "under bank [expr {$index - 4}]"
    }
}
if {[dict size $banks] == 8} {
    set north_box [[dict get $banks 0] getBBox]
    set south_box [[dict get $banks 4] getBBox]
    set channel_width [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
    verdict channel [expr {$channel_width >= $bank_channel && $channel_width <= $bank_channel + $row_grid}] \
        [format "%.1f um between the rows" $channel_width]
    set spacing [microns [expr {[[[dict get $banks 1] getBBox] xMin] - [[[dict get $banks 0] getBBox] xMax]}]]
    verdict bank_gap [expr {abs($spacing - $gap) < 0.01}] [format "%.2f um between banks 0 and 1" $spacing]
    set west [microns [expr {[$north_box xMin] - [$core xMin]}]]
    set north_margin [microns [expr {[$core yMax] - [$north_box yMax]}]]
    verdict edge_margin [expr {abs($west - $margin) < 0.5 && $north_margin >= $margin && $north_margin < $margin + $row_grid}] \
        [format "%.2f um west, %.2f um north" $west $north_margin]
    set corridor_west [[[dict get $banks 5] getBBox] xMax]
    set corridor_east [[[dict get $banks 6] getBBox] xMin]
    set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    verdict corridor [expr {abs(($corridor_west + $corridor_east) / 2.0 - $centre) < 1000}] \
        [format "%.1f um wide at the core's centre line" [microns [expr {$corridor_east - $corridor_west}]]]
    if {$map ne ""} {
        set map_box [$map getBBox]
        verdict surface_map [expr {[$map_box xMin] >= $corridor_east && [$map_box yMax] < [$south_box yMin]}] \
            "[$map getOrient], in the southern band east of the corridor"
        if {[dict exists $map_faces $map_master]} {
            lassign [dict get $map_faces $map_master] data_face control_face
            set data [pin_face $map dout0\[0\]]
            set control [pin_face $map csb0]
            verdict map_orientation [expr {$data eq $data_face && $control eq $control_face}] \
                "[$map getOrient], data pins on the $data face, controls on the $control face"
        }
    }
}

# KEEP-OUTS
# No standard cell within MACRO_HALO of a macro.
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep $macro_boxes {
        lassign $keep x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            break
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

# LAYERS
# Signals on met1 to met4. Supply rails and straps on met1, met4 and met5 only; the landing pads of
# the via stacks between them are not straps.
verdict signal_layers [expr {$::env(SIGNAL_LAYERS) eq "met1-met4"}] "the flow routes signals on $::env(SIGNAL_LAYERS)"
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict pin_layers [expr {[llength [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^met[1-4]$}]] == 0}] \
    "signal pins on [lsort [dict keys $pin_layers]]"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict supply_layers [expr {[lsort [dict keys $supply_layers]] eq {met1 met4 met5}}] "supply wires on [lsort [dict keys $supply_layers]]"

# SCAN
# Every flop is a scan flop with SCE on scan_en. Chains are traced from each scan_out once stitched.
# Nets are followed back through the buffers, delay cells and inverter pairs that repair inserts; a
# source behind an odd number of inverters does not count.
proc source_of {net} {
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
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk|buf)?inv_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
            return [expr {$inverted ? "" : $driver}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set plain 0
set scan_flops {}
set held 0
set wrong_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_\d+$} $master]} {
        incr plain
    } elseif {[regexp {__s(e)?df[a-z]+_\d+$} $master]} {
        lappend scan_flops $inst
        if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            incr wrong_enable
        }
        if {[source_of [[$inst findITerm SCD] getNet]] eq [$inst findITerm Q]} {
            incr held
        }
    }
}
verdict scan_flops [expr {$plain == 0 && $wrong_enable == 0}] \
    "[llength $scan_flops] scan flops, $plain plain flops, $wrong_enable with SCE off scan_en"

# CLOCK GATES
# Every clock gate passes the clock in shift, with SCE on scan_en, but for a memory clock gate, whose
# clock reaches SRAM clock pins alone. That one is held shut in shift: its SCE is tied low and scan_en
# enters the cell that drives its GATE. If there are memory clock gates, every SRAM clock pin that is
# not tied off is behind one.

# The cell behind the buffers and inverters that drive a net, as its output pin, or "" for a port
# or an undriven net.
proc logic_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(clk|buf)?inv_\d+$|__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc reaches_scan_en {net} {
    while {$net ne "NULL" && [logic_driver $net] eq ""} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc gated_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            lappend pins {*}[gated_pins [[$inst findITerm X] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc tied_off {net} {
    set driver [logic_driver $net]
    expr {$driver ne "" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]}
}

set gates 0
set memory_gates 0
set gate_faults {}
set gated_macro_pins {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set pins [gated_pins [[$inst findITerm GCLK] getNet]]
    set macro_pins [lmap iterm $pins {
        expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk0 clk1} ? $iterm : [continue]}
    }]
    if {[llength $pins] && [llength $macro_pins] == [llength $pins]} {
        incr memory_gates
        lappend gated_macro_pins {*}$macro_pins
        if {![tied_off [[$inst findITerm SCE] getNet]]} {
            lappend gate_faults "[$inst getName] has SCE off a tie cell"
        }
        set enable [logic_driver [[$inst findITerm GATE] getNet]]
        set enters 0
        if {$enable ne ""} {
            foreach iterm [[$enable getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_scan_en [$iterm getNet]]} {
                    set enters 1
                }
            }
        }
        if {!$enters} {
            lappend gate_faults "scan_en does not enter the cell in front of the GATE of [$inst getName]"
        }
    } else {
        incr gates
        if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            lappend gate_faults "[$inst getName] has SCE off scan_en"
        }
    }
}

# The design gives the number of SRAM clock pins: a port's clock runs exactly when its chip select is
# not tied off.
proc driven_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![tied_off [$iterm getNet]]}
}

set macro_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach port {0 1} {
        set running [driven_pin $inst clk$port]
        set used [driven_pin $inst csb$port]
        incr macro_clock_pins $running
        if {$running != $used} {
            lappend gate_faults "[$inst getName]/clk$port [expr {$running ? "runs" : "is tied off"}] while csb$port is [expr {$used ? "driven" : "tied off"}]"
        }
    }
}
if {$memory_gates && [llength $gated_macro_pins] != $macro_clock_pins} {
    lappend gate_faults "[llength $gated_macro_pins] of $macro_clock_pins SRAM clock pins behind memory clock gates"
}
verdict clock_gates [expr {![llength $gate_faults]}] \
    "$gates with SCE on scan_en, $memory_gates memory clock gates with SCE tied low and scan_en into their enable, $macro_clock_pins SRAM clock pins[expr {[llength $gate_faults] ? ", [llength $gate_faults] wrong, such as: [lindex $gate_faults 0]" : ""}]"

if {$held == [llength $scan_flops]} {
    lappend skipped "chains: not stitched yet, every scan flop holds its own Q on SCD"
} else {
    set on_chain {}
    foreach bit {0 1 2 3 4 5 6 7} {
        set from [source_of [[$block findBTerm "scan_out\[$bit\]"] getNet]]
        set length 0
        set first_stage 0
        while {$from ne "" && $from ne "scan_in\[$bit\]" && $length <= [llength $scan_flops]} {
            if {[string match scan_in* $from] || [[$from getMTerm] getName] ne "Q"} {
                break
            }
            set flop [$from getInst]
            # Bus bits read from the DEF keep the escape before their brackets.
            if {$length == 0 && [regexp {\.meta(\\?\[\d+\\?\])?(\$|$)} [$flop getName]]} {
                set first_stage 1
            }
            dict incr on_chain [$flop getName]
            incr length
            set from [source_of [[$flop findITerm SCD] getNet]]
        }
        set complete [expr {$from eq "scan_in\[$bit\]"}]
        verdict chain$bit [expr {$complete && !$first_stage}] \
            "$length flops[expr {$complete ? {} : {, not traced back to its scan_in}}][expr {$first_stage ? {, ends on a first synchronizer stage} : {}}]"
    }
    set twice [llength [lsearch -all -not [dict values $on_chain] 1]]
    verdict chain_cover [expr {[dict size $on_chain] == [llength $scan_flops] && $twice == 0}] \
        "[dict size $on_chain] of [llength $scan_flops] scan flops on the chains, $twice more than once"
}

foreach item $skipped {
    puts "SKIP  $item"
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS[expr {[llength $skipped] ? " ([llength $skipped] item skipped, listed above)" : ""}]"
