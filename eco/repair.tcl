set modes {func shift}
set corners {slow fast}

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

# A net is routed again when its pins changed or it is new.
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [layout_nets] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Every cell of the input keeps its master and place. Only cells that the repair added may differ.
proc check_kept {before} {
    set faults [dict filter [changed_cells $before] value {[rmo]*}]
    if {[dict size $faults]} {
        error "repair: [dict size $faults] cells of the input changed, the first: [lindex $faults 0] [lindex $faults 1]"
    }
}

# REPAIR SESSION
# Under the router's timer, with REPAIR_CORNER set, the script repairs one corner in both modes:
# REPAIR_DB on the parasitics REPAIR_SPEF, written to REPAIR_OUT.odb and .def with a list of the
# changes. A session that finds nothing under the margins, or can add nothing, writes nothing.
if {[info exists ::env(REPAIR_CORNER)]} {
    source eco/corner_timing.tcl
    set corner $::env(REPAIR_CORNER)
    set output $::env(REPAIR_OUT)
    load_corner $::env(REPAIR_DB) $corner $modes $::env(REPAIR_SPEF)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set block [ord::get_db_block]

    set repairs {}
    foreach {check delay margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
        foreach mode $modes {
            set count [llength [endpoints_under [scene_name $mode $corner] $delay $margin]]
            puts "repair: $check $mode $corner, $count endpoints under $margin"
            if {$count && $check ni $repairs} {
                lappend repairs $check
            }
        }
    }
    if {![llength $repairs]} {
        puts "repair: nothing under the margins at the $corner corner"
        exit
    }

    # REPAIR
    # Every cell of the input is held, so the repair can only add buffers on its nets. Setup repair
    # swaps no pins and copies no gates, so that the logic keeps its form.
    remove_fillers
    set cells_before [layout_cells]
    set nets_before [layout_nets]
    set held [$block getInsts]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    global_connect
    check_kept $cells_before
    if {![dict size [changed_cells $cells_before]]} {
        puts "repair: the repair at the $corner corner added nothing, so its misses stay"
        exit
    }

    # INCREMENTAL PLACEMENT
    # New cells are legalized around the others, which are locked for it.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_kept $cells_before

    # INCREMENTAL ROUTING
    foreach name [changed_nets $nets_before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
    set drc_report $::env(REPORT_DIR)/route_drc_$corner.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1

    # ANTENNAS
    # Rerouted nets can break the rule again, so diodes and routing are repeated a few rounds.
    set antenna_report $::env(REPORT_DIR)/antennas_$corner.txt
    set antennas [check_antennas -report_file $antenna_report]
    for {set round 1} {$antennas && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
        global_connect
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
        set antennas [check_antennas -report_file $antenna_report]
    }
    set channel [open $drc_report]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
    puts "repair: $antennas nets break the antenna rule, $violations router violations left"
    if {$antennas || $violations} {
        error "repair: the $corner corner's repair leaves $antennas antenna and $violations router violations"
    }

    # FILLER CELLS
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    check_supplies
    check_kept $cells_before
    check_scan_chains
    check_scan_enable $::env(MAX_FANOUT)

    # CHANGES
    write_db $output.odb
    write_def $output.def
    set channel [open $output.changes w]
    dict for {name kind} [changed_cells $cells_before] {
        puts $channel "$kind $name [[[$block findInst $name] getMaster] getName]"
    }
    foreach name [changed_nets $nets_before] {
        puts $channel "rerouted $name"
    }
    close $channel
    exit
}

# DRIVER
# In plain tclsh the script drives the sessions: extraction of each layout by OpenROAD, the timing
# of each mode and corner alone, and a repair session for each corner with endpoints under the
# margins, slow first. PNR is the router's command line.
foreach name {DB_IN DB_OUT REPORT_DIR PNR ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "repair: $name is not set"
        exit 1
    }
}
set start [clock seconds]
set input [file rootname $::env(DB_IN)]
set output $::env(DB_OUT)
set reports $::env(REPORT_DIR)
set work ${output}_steps
foreach file [list $input.odb $input.def] {
    if {![file exists $file]} {
        puts "repair: $file does not exist"
        exit 1
    }
}
file delete -force $work
file mkdir $work $reports

proc run {log args} {
    if {[catch {exec -ignorestderr {*}$args > $log 2>@1} message]} {
        puts "repair: [lindex $args end] stopped, see $log"
        exit 1
    }
}

proc extract {layout folder} {
    file mkdir $folder
    set ::env(LAYOUT_DEF) $layout.def
    set ::env(SPEF_DIR) $folder
    run $folder/extract.log openroad -no_init -no_splash -exit eco/extract.tcl
    foreach corner $::corners {
        if {![file exists $folder/$corner.spef]} {
            puts "repair: the extraction of $layout wrote no $corner parasitics"
            exit 1
        }
    }
}

# Times a layout in each mode and corner alone and returns {mode {corner {check {slack endpoint count}}}}.
proc measure {layout spef_folder folder} {
    file mkdir $folder
    set figures {}
    foreach mode $::modes {
        foreach corner $::corners {
            set ::env(TIMER_MODE) $mode
            set ::env(TIMER_CORNER) $corner
            set ::env(TIMER_DB) $layout.odb
            set ::env(TIMER_SPEF) $spef_folder/$corner.spef
            set ::env(TIMER_DIR) $folder
            file delete $folder/${mode}_$corner.tsv $folder/${mode}_${corner}_paths.txt
            run $folder/${mode}_$corner.log {*}$::env(PNR) -log $folder/${mode}_$corner.pnr.log scripts/timer_gap.tcl
            set channel [open $folder/${mode}_$corner.tsv]
            set lines {}
            foreach line [split [string trim [read $channel]] "\n"] {
                dict set lines {*}[split $line "\t"]
            }
            close $channel
            foreach check {setup hold} {
                if {![dict exists $lines $check] || ![dict exists $lines ${check}_under]} {
                    puts "repair: no $check figure for $mode at the $corner corner in $folder"
                    exit 1
                }
                dict set figures $mode $corner $check \
                    [list {*}[dict get $lines $check] [lindex [dict get $lines ${check}_under] 0]]
            }
        }
    }
    return $figures
}

proc write_margins {figures file} {
    set channel [open $file w]
    set total 0
    foreach {check margin} [list setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)] {
        foreach mode $::modes {
            foreach corner $::corners {
                lassign [dict get $figures $mode $corner $check] slack endpoint count
                set line [format "%-5s %-5s %-4s worst %7.4f, %5d endpoints under %.3f, worst at %s" \
                    $check $mode $corner $slack $count $margin $endpoint]
                puts $channel $line
                puts "repair: $line"
                incr total $count
            }
        }
    }
    close $channel
    return $total
}

proc misses_at {figures corner} {
    set count 0
    foreach mode $::modes {
        foreach check {setup hold} {
            incr count [lindex [dict get $figures $mode $corner $check] 2]
        }
    }
    return $count
}

# TIMING BEFORE
extract $input $work/input
set figures [measure $input $work/input $reports/before]
set misses [write_margins $figures $reports/margins_before.txt]

# NOTHING UNDER THE MARGINS
# The input is passed on as it is. A copy keeps its source's time, so each is dated now.
if {!$misses} {
    foreach extension {odb def} {
        file copy -force $input.$extension $output.$extension
        file mtime $output.$extension [clock seconds]
    }
    file copy -force $reports/margins_before.txt $reports/margins_after.txt
    set channel [open $reports/changes.txt w]
    puts $channel "cells 0 nets 0"
    close $channel
    puts "repair: nothing under the margins, [file tail $input.odb] passed on unchanged, [expr {[clock seconds] - $start}] s"
    exit
}

# REPAIR BY CORNER
set layout $input
set spef_folder $work/input
set changes {}
set nets {}
foreach corner $corners {
    if {![misses_at $figures $corner]} {
        continue
    }
    set ::env(REPAIR_CORNER) $corner
    set ::env(REPAIR_DB) $layout.odb
    set ::env(REPAIR_SPEF) $spef_folder/$corner.spef
    set ::env(REPAIR_OUT) $work/$corner
    run $work/repair_$corner.log {*}$::env(PNR) -log $work/repair_$corner.pnr.log eco/repair.tcl
    unset ::env(REPAIR_CORNER)
    if {![file exists $work/$corner.odb]} {
        puts "repair: the $corner session changed nothing, see $work/repair_$corner.pnr.log"
        continue
    }
    set channel [open $work/$corner.changes]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line kind name master
        if {$kind eq "rerouted"} {
            dict set nets $name 1
        } else {
            dict set changes $name [list $kind $master]
        }
    }
    close $channel
    set layout $work/$corner
    set spef_folder $work/$corner
    extract $layout $spef_folder
    set figures [measure $layout $spef_folder $work/$corner]
}

# TIMING AFTER
foreach extension {odb def} {
    file copy -force $layout.$extension $output.$extension
    file mtime $output.$extension [clock seconds]
}
set figures [measure $output $spef_folder $reports/after]
set left [write_margins $figures $reports/margins_after.txt]

set channel [open $reports/changes.txt w]
set counts {}
foreach name [lsort [dict keys $changes]] {
    lassign [dict get $changes $name] kind master
    dict incr counts $kind
    puts $channel [format "%-8s %s %s" $kind $name $master]
}
foreach name [lsort [dict keys $nets]] {
    puts $channel "rerouted $name"
}
puts $channel "cells [dict size $changes] nets [dict size $nets]"
close $channel
puts "repair: [dict size $changes] cells changed ($counts), [dict size $nets] nets routed again, $left endpoints still under the margins, [expr {[clock seconds] - $start}] s"

set worst 0.0
foreach mode $modes {
    foreach corner $corners {
        foreach check {setup hold} {
            set worst [expr {min($worst, [lindex [dict get $figures $mode $corner $check] 0])}]
        }
    }
}
if {$worst < 0} {
    puts "repair: the repaired layout fails timing, worst slack $worst"
    exit 1
}
