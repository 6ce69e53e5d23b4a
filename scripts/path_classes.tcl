# CLOCK TREES
# A lane register hangs on its lane root behind the clock mux, every other register and the SRAMs on
# the core tree, in both modes.
set tree {}
foreach lane {0 1 2 3} {
    set sinks [get_fanout -from [get_pins u_lane_clock_mux$lane.u_mux/X] -endpoints_only -only_cells]
    if {![llength $sinks]} {
        error "closure table: no register on the lane $lane clock root"
    }
    foreach cell $sinks {
        dict set tree [get_full_name $cell] lane$lane
    }
}
set macros {}
set banks {}
set core_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match sky130_sram_* $master]} {
        lappend macros $name
        if {[string match *_32x512_* $master]} {
            lappend banks $name
        }
    } elseif {![dict exists $tree $name]} {
        lappend core_registers $name
    }
    if {![dict exists $tree $name]} {
        dict set tree $name core
    }
}

# A memory clock gate is one whose gated clock reaches SRAM clock pins alone. Releases before 2.2
# have none.
set gates {}
set memory_gates {}
foreach cell [get_cells *] {
    if {![string match *__sdlclkp_* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    set loads [get_fanout -from [get_pins $name/GCLK] -endpoints_only -only_cells]
    set masters [lmap load $loads {get_property $load ref_name}]
    if {[llength $masters] && ![llength [lsearch -all -not -glob $masters sky130_sram_*]]} {
        lappend memory_gates $name
    } else {
        lappend gates $name
    }
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}
set map_macros [lmap name $macros {expr {$name in $banks ? [continue] : $name}}]

# A map read register takes the map's data and no bank's. From release 3.0 on it stands beside the
# macro and feeds the rotate stage; earlier releases read the map into the shared read register.
set bank_fed {}
foreach bank $banks {
    foreach cell [get_fanout -from [get_pins $bank/dout0*] -endpoints_only -only_cells] {
        dict set bank_fed [get_full_name $cell] 1
    }
}
set map_registers {}
foreach map $map_macros {
    foreach cell [get_fanout -from [get_pins $map/dout*] -endpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $bank_fed $name] && $name in $core_registers} {
            lappend map_registers $name
        }
    }
}

# With memory clock gates, every macro clock pin that a tie cell does not hold has one of its own.
set macro_clock_pins 0
foreach name $macros {
    foreach port {clk0 clk1} {
        set net [get_nets -quiet -of_objects [get_pins $name/$port]]
        if {$net eq ""} {
            continue
        }
        set tied 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tied 1
            }
        }
        incr macro_clock_pins [expr {!$tied}]
    }
}
if {[llength $banks] != 8 || [llength $map_macros] != 1 || ![llength $core_registers] || ![llength $gates]
        || [llength $memory_gates] ni [list 0 $macro_clock_pins]} {
    error "closure table: found [llength $banks] banks, [llength $map_macros] surface maps, [llength $core_registers] core registers, [llength $gates] clock gates and [llength $memory_gates] memory clock gates for $macro_clock_pins macro clock pins"
}

# PORTS
set port_classes {
    {lane_data[*] lane_ctrl[*]}                                       "lane input"
    {req_data[*] req_valid slice_ready req_ready slice_data[*] slice_valid slice_last} "request and slice ports"
    {scan_in[*] scan_en scan_out[*]}                                  "scan ports"
    {core_rst_n lane_rst_n[*]}                                        "crossing bound"
}
set port_class {}
dict for {patterns name} $port_classes {
    foreach port [get_ports $patterns] {
        dict set port_class [get_full_name $port] $name
    }
}

# CLASSIFICATION
# Every path goes to exactly one class, in this order: asynchronous pin endpoints, ports, SRAM
# outputs, SRAM inputs, memory clock gate enables, other clock gate enables, then by the clock trees
# of its two registers.
proc path_class {end} {
    global asynchronous port_class macros banks gates memory_gates map_registers tree
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
    set finish_cell [string range $finish 0 [expr {[string last / $finish] - 1}]]
    if {[dict exists $asynchronous $finish]} {
        return "recovery and removal"
    }
    foreach port [list $start $finish] cell [list $start_cell $finish_cell] {
        if {$cell eq ""} {
            return [expr {[dict exists $port_class $port] ? [dict get $port_class $port] : ""}]
        }
    }
    if {$start_cell in $banks} {
        return "bank read, half cycle"
    }
    if {$start_cell in $macros} {
        return "map read, half cycle"
    }
    if {$finish_cell in $macros} {
        return "macro inputs"
    }
    if {$finish_cell in $memory_gates} {
        return "memory clock gate enables"
    }
    if {$finish_cell in $gates} {
        return "clock gate enables"
    }
    if {$start_cell in $map_registers} {
        return "map register to rotate"
    }
    if {![dict exists $tree $start_cell] || ![dict exists $tree $finish_cell]} {
        return ""
    }
    set from [dict get $tree $start_cell]
    set to [dict get $tree $finish_cell]
    if {$from ne $to} {
        return "crossing bound"
    }
    return [expr {$from eq "core" ? "core register to register" : "lane register to register"}]
}

# CLASS QUERIES
# Where each class looks for its paths. A query finds the worst path of each endpoint among the
# paths it allows, and only paths that the classification puts in the class count, so that a class
# keeps its worst path even at an endpoint that another class also reaches.
# In shift the worst path to a memory clock gate's GATE starts at scan_en and is a scan port path,
# so that class also asks for the paths from the registers alone.
set lane_registers [dict keys [dict filter $tree value lane*]]
set queries [dict create \
    "crossing bound" [list \
        [list -from [get_cells $lane_registers] -to [get_cells [concat $core_registers $macros]]] \
        [list -from [get_cells [concat $core_registers $macros]] -to [get_cells $lane_registers]] \
        [list -from [get_ports {lane_rst_n[*] core_rst_n}]]] \
    "bank read, half cycle" [list [list -from [get_cells $banks]]] \
    "map read, half cycle" [list [list -from [get_cells $map_macros]]] \
    "map register to rotate" [list [list -from [get_cells $map_registers]]] \
    "macro inputs" [list [list -to [get_cells $macros]]] \
    "core register to register" [list [list -from [get_cells $core_registers] -to [get_cells $core_registers]]] \
    "lane register to register" [lmap lane {0 1 2 3} {
        set cells [get_cells [dict keys [dict filter $tree value lane$lane]]]
        list -from $cells -to $cells
    }] \
    "clock gate enables" [list [list -to [get_cells $gates]]] \
    "memory clock gate enables" [list [list -to [get_cells $memory_gates]] \
        [list -from [get_cells $core_registers] -to [get_cells $memory_gates]]] \
    "lane input" [list [list -from [get_ports {lane_data[*] lane_ctrl[*]}]]] \
    "request and slice ports" [list \
        [list -from [get_ports {req_data[*] req_valid slice_ready}]] \
        [list -to [get_ports {req_ready slice_data[*] slice_valid slice_last}]]] \
    "scan ports" [list [list -from [get_ports {scan_in[*] scan_en}]] [list -to [get_ports {scan_out[*]}]]] \
    "recovery and removal" [list [list -to [all_registers -async_pins]]]]

# EXCEPTED SIDES
# The crossing bounds have no hold check, by the crossing constraints' set_false_path -hold. In shift
# every asynchronous pin is driven from core_rst_n through the bypass, so removal has none either.
set excepted [list [list "crossing bound" hold]]
if {$mode eq "shift"} {
    lappend excepted [list "recovery and removal" hold]
}

# WORST PATHS
proc path_ends {delay arguments} {
    find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1000000 -endpoint_path_count 1
}

set rows {}
set failures {}
foreach name $classes {
    if {$name eq "memory clock gate enables" && ![llength $memory_gates]} {
        dict set rows $name [list 0 {{no gates} {} {}} {{no gates} {} {}}]
        continue
    }
    if {$name eq "map register to rotate" && ![llength $map_registers]} {
        dict set rows $name [list 0 {{no register} {} {}} {{no register} {} {}}]
        continue
    }
    set endpoints {}
    set row [list setup {} hold {}]
    foreach {side delay} {setup max hold min} {
        set worst {}
        foreach arguments [dict get $queries $name] {
            foreach end [path_ends $delay $arguments] {
                if {[path_class $end] ne $name} {
                    continue
                }
                set finish [get_full_name [get_property $end endpoint]]
                dict set endpoints $finish 1
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] $finish]
                }
            }
        }
        if {![llength $worst]} {
            if {[list $name $side] in $excepted} {
                set worst {excepted {} {}}
            } else {
                lappend failures "$name has no $side path"
                set worst {none {} {}}
            }
        }
        dict set row $side $worst
    }
    dict set rows $name [list [dict size $endpoints] [dict get $row setup] [dict get $row hold]]
}

# COMPLETENESS
# The worst path of every timed endpoint must fall into a class, at both sides.
set overall {}
set unclassified {}
set timed {}
foreach {side delay} {setup max hold min} {
    set worst {}
    set ends [path_ends $delay {}]
    dict set timed $side [llength $ends]
    foreach end $ends {
        if {[path_class $end] eq ""} {
            lappend unclassified "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    dict set overall $side $worst
}
if {[llength $unclassified]} {
    lappend failures "[llength $unclassified] endpoints have a worst path of no class, first [lindex $unclassified 0]"
}
