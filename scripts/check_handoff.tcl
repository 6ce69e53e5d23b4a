if {[catch {
    set design $::env(DESIGN_NAME)
    set base $::env(HANDOFF_DIR)/$design
    set corners $::env(HANDOFF_CORNERS)
    set modes $::env(HANDOFF_MODES)
    set routed_def $::env(ROUTED_DEF)
    set routed_gds $::env(ROUTED_GDS)
    set flow_spefs [dict create ss $::env(SPEF_SLOW) ff $::env(SPEF_FAST)]
    set views_dir $::env(VIEWS_DIR)
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
} message]} {
    puts "HANDOFF CHECK FAIL: $message"
    exit 1
}
set pin_order_file ${base}_pin_order.tsv
set gray_report ${base}_gray_skew.txt

# SPECIFIED CLOCKS
# Period in ns and source port of every clock of each mode. A grade with another core period gives it
# in HANDOFF_CORE_PERIOD.
set specified_clocks {
    func {
        core_clk {12.5 core_clk}
        lane_clk0 {13.889 lane_clk[0]}
        lane_clk1 {13.889 lane_clk[1]}
        lane_clk2 {13.889 lane_clk[2]}
        lane_clk3 {13.889 lane_clk[3]}
    }
    shift {
        core_clk {50.0 core_clk}
    }
}
if {[info exists ::env(HANDOFF_CORE_PERIOD)]} {
    dict set specified_clocks func core_clk [list $::env(HANDOFF_CORE_PERIOD) core_clk]
}

# GRAY POINTER LIMITS
set gray_spread_limit 0.8
set gray_longest_limit 5.0

# ITEMS
# Each item runs at global level, so that later items can use what earlier ones read. An error inside
# an item, a missing file or an unparsed line among them, fails that item.
set failures 0
proc item {name body} {
    if {[catch {uplevel #0 $body} result]} {
        incr ::failures
        puts [format "FAIL  %-22s %s" $name $result]
    } else {
        puts [format "PASS  %-22s %s" $name $result]
    }
}

proc existing {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    return $path
}

# Fails an item that rests on what an earlier item could not read.
proc read_before {variable view} {
    if {![info exists ::$variable]} {
        error "the $view was not read, see its own item"
    }
}

proc read_file {path} {
    set channel [open [existing $path] r]
    set text [read $channel]
    close $channel
    return $text
}

# Names that two dicts of name and value disagree on, at most three of them spelled out.
proc compare {expected found expected_view found_view what} {
    set lines {}
    dict for {name value} $expected {
        if {![dict exists $found $name]} {
            lappend lines "$name is missing from the $found_view"
        } elseif {[dict get $found $name] ne $value} {
            lappend lines "$name is '[dict get $found $name]' in the $found_view, '$value' in the $expected_view"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend lines "$name is not in the $expected_view"
        }
    }
    if {[llength $lines]} {
        set shown [join [lrange $lines 0 2] ", "]
        if {[llength $lines] > 3} {
            append shown ", and [expr {[llength $lines] - 3}] more"
        }
        error "[llength $lines] of [dict size $expected] $what differ: $shown"
    }
}

# Bus name and width of every bus among bit names such as lane_data[7].
proc buses_of {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        }
    }
    set widths {}
    foreach bus [lsort [dict keys $buses]] {
        set bits [lsort -integer [dict get $buses $bus]]
        if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
            error "bus $bus has gaps: bits $bits"
        }
        dict set widths $bus "[lindex $bits end]:[lindex $bits 0]"
    }
    return $widths
}

proc microns {dbu values} {
    set result {}
    foreach value $values {
        lappend result [format %.3f [expr {double($value) / $dbu}]]
    }
    return $result
}

# ROUTED LAYOUT
# The DEF's outline and ports. Each port's shapes are kept as {layer xlo ylo xhi yhi} in database units.
proc read_def_ports {path} {
    set channel [open [existing $path] r]
    set layout [dict create ports {}]
    set text ""
    set inside 0
    while {[gets $channel line] >= 0} {
        if {$inside} {
            if {$line eq "END PINS"} {
                set inside 2
                break
            }
            append text $line " "
        } elseif {[regexp {^DESIGN (\S+) ;} $line -> name]} {
            dict set layout design $name
        } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
            dict set layout dbu $dbu
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> xlo ylo xhi yhi]} {
            dict set layout die [list $xlo $ylo $xhi $yhi]
        } elseif {[regexp {^PINS (\d+) ;} $line -> count]} {
            dict set layout count $count
            set inside 1
        }
    }
    close $channel
    foreach key {design dbu die count} {
        if {![dict exists $layout $key]} {
            error "$path has no $key statement"
        }
    }
    if {$inside != 2} {
        error "$path has no complete PINS section"
    }

    foreach statement [split $text ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        if {![llength $tokens]} {
            continue
        }
        if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
            error "unparsed DEF pin statement '[string range [string trim $statement] 0 60]'"
        }
        set name [lindex $tokens 1]
        set direction ""
        set use SIGNAL
        set relative {}
        set shapes {}
        set index 2
        while {$index < [llength $tokens]} {
            if {[lindex $tokens $index] ne "+"} {
                error "unparsed DEF pin $name at '[lrange $tokens $index $index+4]'"
            }
            set keyword [lindex $tokens $index+1]
            switch $keyword {
                NET {
                    incr index 3
                }
                SPECIAL - PORT {
                    incr index 2
                }
                DIRECTION - USE {
                    set [string tolower $keyword] [lindex $tokens $index+2]
                    incr index 3
                }
                LAYER {
                    lassign [lrange $tokens $index+2 $index+9] layer open1 xlo ylo close1 open2 xhi yhi
                    if {"$open1$close1$open2" ne "()(" || [lindex $tokens $index+10] ne ")"} {
                        error "unparsed DEF pin $name at '[lrange $tokens $index $index+10]'"
                    }
                    lappend relative [list $layer $xlo $ylo $xhi $yhi]
                    incr index 11
                }
                FIXED - PLACED - COVER {
                    lassign [lrange $tokens $index+2 $index+6] open x y close orientation
                    if {"$open$close" ne "()" || $orientation ne "N"} {
                        error "DEF pin $name is placed as '[lrange $tokens $index $index+6]', which this check does not read"
                    }
                    foreach shape $relative {
                        lassign $shape layer xlo ylo xhi yhi
                        lappend shapes [list $layer [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
                    }
                    set relative {}
                    incr index 7
                }
                default {
                    error "DEF pin $name has '+ $keyword', which this check does not read"
                }
            }
        }
        if {[llength $relative] || ![llength $shapes]} {
            error "DEF pin $name has shapes without a placement"
        }
        dict set layout ports $name [dict create direction [string tolower $direction] use $use shapes [lsort $shapes]]
    }
    if {[dict size [dict get $layout ports]] != [dict get $layout count]} {
        error "$path declares [dict get $layout count] pins and holds [dict size [dict get $layout ports]]"
    }
    return $layout
}

# ABSTRACT
# The block's macro in a LEF file, read line by line. A line that fits no statement below fails it.
proc read_lef_macro {path macro} {
    set state top
    set number 0
    set result [dict create ports {}]
    set origin {0 0}
    foreach line [split [read_file $path] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set parsed 1
        switch $state {
            top {
                if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .*;$} $line]} {
                } elseif {$line eq "UNITS"} {
                    set state units
                } elseif {[regexp {^MACRO (\S+)$} $line -> name]} {
                    if {$name ne $macro} {
                        error "$path holds macro $name, not $macro"
                    }
                    dict set result name $name
                    set state macro
                } elseif {$line ne "END LIBRARY"} {
                    set parsed 0
                }
            }
            units {
                if {[regexp {^DATABASE MICRONS (\d+) ;$} $line -> dbu]} {
                    dict set result dbu $dbu
                } elseif {$line eq "END UNITS"} {
                    set state top
                } else {
                    set parsed 0
                }
            }
            macro {
                if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> width height]} {
                    dict set result size [list $width $height]
                } elseif {[regexp {^ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;$} $line -> x y]} {
                    set origin [list $x $y]
                } elseif {[regexp {^(FOREIGN|CLASS|SYMMETRY|SITE) .*;$} $line]} {
                } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
                    set direction ""
                    set use SIGNAL
                    set shapes {}
                    set state pin
                } elseif {$line eq "OBS"} {
                    set state obstruction
                } elseif {$line eq "END $macro"} {
                    set state top
                } else {
                    set parsed 0
                }
            }
            pin {
                if {[regexp {^DIRECTION (\w+) ;$} $line -> direction]} {
                } elseif {[regexp {^USE (\w+) ;$} $line -> use]} {
                } elseif {[regexp {^(SHAPE \w+|ANTENNA\w+ .*) ;$} $line]} {
                } elseif {$line eq "PORT"} {
                    set layer ""
                    set state port
                } elseif {$line eq "END $pin"} {
                    dict set result ports $pin [list [string tolower $direction] $use $shapes]
                    set state macro
                } else {
                    set parsed 0
                }
            }
            port {
                if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
                } elseif {$layer ne "" && [regexp {^RECT +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) ;$} $line -> xlo ylo xhi yhi]} {
                    lappend shapes [list $layer $xlo $ylo $xhi $yhi]
                } elseif {$line eq "END"} {
                    set state pin
                } else {
                    set parsed 0
                }
            }
            obstruction {
                if {$line eq "END"} {
                    set state macro
                } elseif {![regexp {^(LAYER \S+|RECT( +-?[0-9.]+){4}) ;$} $line]} {
                    set parsed 0
                }
            }
        }
        if {!$parsed} {
            error "$path line $number is not read by this check: '$line'"
        }
    }
    foreach key {name dbu size} {
        if {![dict exists $result $key]} {
            error "$path has no $key for macro $macro"
        }
    }
    dict set result origin $origin
    return $result
}

# LIBERTY TEXT
# Library name, nominal conditions, supply pins, and each output's clock-to-output (the first entry of
# cell_rise on a rising_edge arc, at the smallest slew and load), read statement by statement.
proc read_liberty_text {path cell_name} {
    set text [read_file $path]
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {\\\n} $text " " text
    set library [dict create pg_pins {} clock_to_output {} voltage_map {}]
    set stack {}
    set pin ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group name]} {
            set name [string trim $name " \""]
            lappend stack [list $group $name]
            set path_kind [join [lmap frame $stack {lindex $frame 0}] /]
            switch -glob $path_kind {
                library {
                    dict set library name $name
                }
                library/cell {
                    lappend cells $name
                }
                library/cell/pg_pin {
                    if {[lindex $stack 1 1] eq $cell_name} {
                        dict lappend library pg_pins $name
                    }
                }
                library/cell/pin - library/cell/bus/pin {
                    set pin $name
                }
                */timing {
                    set arc [dict create]
                }
            }
            continue
        }
        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "$path has an unmatched '\}'"
            }
            set frame [lindex $stack end]
            if {[lindex $frame 0] eq "timing" && [lindex $stack 1 1] eq $cell_name && $pin ne ""
                    && [dict exists $arc timing_type] && [dict get $arc timing_type] eq "rising_edge"
                    && [dict exists $arc cell_rise]} {
                set value [dict get $arc cell_rise]
                if {![dict exists $library clock_to_output $pin] || $value > [dict get $library clock_to_output $pin]} {
                    dict set library clock_to_output $pin $value
                }
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^(\w+)\s*:\s*(.*);$} $line -> attribute value]} {
            set value [string trim $value " \""]
            if {[llength $stack] == 1 && $attribute in {nom_voltage nom_temperature nom_process}} {
                dict set library $attribute $value
            } elseif {[lindex $stack end 0] eq "timing" && $attribute eq "timing_type"} {
                dict set arc timing_type $value
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute values]} {
            if {[llength $stack] == 1 && $attribute eq "voltage_map"} {
                lassign [split [string map {"\"" ""} $values] ,] supply volts
                dict set library voltage_map [string trim $supply] [string trim $volts]
            } elseif {[lindex $stack end 0] eq "cell_rise" && [lindex $stack end-1 0] eq "timing" && $attribute eq "values"} {
                regexp {[-0-9.eE+]+} $values first
                dict set arc cell_rise $first
            }
            continue
        }
        error "$path has a statement that this check does not read: '[string range $line 0 60]'"
    }
    if {[llength $stack]} {
        error "$path ends inside group [lindex $stack end 0]"
    }
    if {![info exists cells] || $cell_name ni $cells} {
        error "$path has no cell $cell_name"
    }
    foreach key {name nom_voltage nom_temperature} {
        if {![dict exists $library $key]} {
            error "$path has no library $key"
        }
    }
    return $library
}

# PARASITICS TEXT
# Header, ports, and the sums of net capacitance and of resistance over every net.
proc read_spef_text {path} {
    set channel [open [existing $path] r]
    set spef [dict create ports {} nets 0 capacitance 0.0 resistance 0.0]
    set section header
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$line eq ""} {
            continue
        }
        if {[string index $line 0] eq "*"} {
            switch -exact -- $line {
                *CONN - *CAP - *RES {
                    set section [string tolower [string range $line 1 end]]
                    continue
                }
                *END {
                    set section between
                    continue
                }
                *NAME_MAP {
                    set section names
                    continue
                }
                *PORTS {
                    set section ports
                    continue
                }
            }
            if {[regexp {^\*D_NET (\S+) ([-0-9.eE+]+)$} $line -> net total]} {
                dict incr spef nets
                dict set spef capacitance [expr {[dict get $spef capacitance] + $total}]
                set section net
                continue
            }
        }
        set parsed 1
        switch $section {
            header {
                if {[regexp {^\*(DESIGN|T_UNIT|C_UNIT|R_UNIT) (.*)$} $line -> key value]} {
                    dict set spef $key [string trim $value {"}]
                } elseif {![regexp {^\*[A-Z_]+ } $line]} {
                    set parsed 0
                }
            }
            names {
                set parsed [regexp {^\*\d+ \S+$} $line]
            }
            ports {
                if {[regexp {^(\S+) ([IOB])( .*)?$} $line -> port direction]} {
                    dict set spef ports $port [dict get {I input O output B inout} $direction]
                } else {
                    set parsed 0
                }
            }
            conn {
                set parsed [regexp {^\*[IP] \S+ [IOB]( .*)?$} $line]
            }
            cap {
                set parsed [regexp {^\d+ \S+( \S+)? [-0-9.eE+]+$} $line]
            }
            res {
                if {[regexp {^\d+ \S+ \S+ ([-0-9.eE+]+)$} $line -> value]} {
                    dict set spef resistance [expr {[dict get $spef resistance] + $value}]
                } else {
                    set parsed 0
                }
            }
            default {
                set parsed 0
            }
        }
        if {!$parsed} {
            close $channel
            error "$path line $number is not read by this check: '[string range $line 0 60]'"
        }
    }
    close $channel
    foreach key {DESIGN T_UNIT C_UNIT R_UNIT} {
        if {![dict exists $spef $key]} {
            error "$path has no *$key in its header"
        }
    }
    if {[dict get $spef nets] == 0} {
        error "$path has no nets"
    }
    return $spef
}

# CONSTRAINT OBJECTS
# Every pattern in a constraint file must name something of the layout. The object commands are
# wrapped to note each pattern that matches nothing, and every port that a pattern names. The wrapper
# calls the timer's command quietly, because its warning reads the calling line as a list and fails
# on the expanded arguments.
set unmatched {}
set named_ports {}
foreach command {get_ports get_pins get_cells get_nets} {
    rename $command layout_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
        set options {}
        set patterns {}
        set of_objects 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-hsc -filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
                set of_objects [expr {$of_objects || $word eq "-of_objects"}]
            } elseif {[string index $word 0] eq "-"} {
                if {$word ne "-quiet"} {
                    lappend options $word
                }
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$of_objects} {
            foreach pattern $patterns {
                set found [layout_@COMMAND@ -quiet {*}$options $pattern]
                if {![llength $found]} {
                    lappend ::unmatched "@COMMAND@ $pattern"
                } elseif {"@COMMAND@" eq "get_ports"} {
                    foreach port $found {
                        lappend ::named_ports [get_full_name $port]
                    }
                }
            }
        }
        return [layout_@COMMAND@ -quiet {*}$args]
    }]
}

# CHECKS
set view_files [list $base.gds $base.lef $base.v]
foreach corner $corners {
    lappend view_files ${base}_$corner.lib ${base}_$corner.spef
}
foreach mode $modes {
    lappend view_files ${base}_$mode.sdc
}
lappend view_files $pin_order_file $gray_report

item "views" {
    set missing {}
    foreach path $view_files {
        if {![file isfile $path] || [file size $path] == 0} {
            lappend missing [file tail $path]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] of [llength $view_files] views are missing or empty: [join $missing {, }]"
    }
    format "%d views in %s" [llength $view_files] [file dirname $base]
}

item "routed layout" {
    set layout [read_def_ports $routed_def]
    if {[dict get $layout design] ne $design} {
        error "$routed_def holds design [dict get $layout design], not $design"
    }
    set dbu [dict get $layout dbu]
    set die [dict get $layout die]
    set def_signals {}
    set def_supplies {}
    dict for {name port} [dict get $layout ports] {
        if {[dict get $port use] eq "SIGNAL"} {
            dict set def_signals $name [dict get $port direction]
        } else {
            dict set def_supplies $name [dict get $port use]
        }
    }
    format "%s: %d signal and %d supply ports, die %s x %s um" $routed_def [dict size $def_signals] \
        [dict size $def_supplies] {*}[microns $dbu [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]]
}

item "gds" {
    existing $base.gds
    if {[catch {exec cmp -s $base.gds [existing $routed_gds]}]} {
        error "$base.gds differs from the signed-off stream $routed_gds"
    }
    format "equals the signed-off stream %s, %d bytes" $routed_gds [file size $base.gds]
}

item "lef" {
    read_before layout "routed DEF"
    set abstract [read_lef_macro $base.lef $design]
    if {[dict get $abstract dbu] != $dbu} {
        error "the LEF counts [dict get $abstract dbu] units a micron, the DEF $dbu"
    }
    set expected_size [microns $dbu [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]]
    set found_size [lmap value [dict get $abstract size] {format %.3f $value}]
    if {$found_size ne $expected_size} {
        error "the LEF size is [join $found_size { x }] um, the die [join $expected_size { x }] um"
    }

    # The abstract's origin is the die's lower left corner.
    set expected {}
    dict for {name port} [dict get $layout ports] {
        set shapes {}
        foreach shape [dict get $port shapes] {
            lappend shapes "[lindex $shape 0] [microns $dbu [lrange $shape 1 4]]"
        }
        dict set expected $name "[dict get $port direction] [dict get $port use] [join [lsort $shapes] {, }]"
    }
    set found {}
    lassign [dict get $abstract origin] origin_x origin_y
    dict for {name port} [dict get $abstract ports] {
        lassign $port direction use rectangles
        set shapes {}
        foreach shape $rectangles {
            lassign $shape layer xlo ylo xhi yhi
            set corner_values [list [expr {round(($xlo - $origin_x) * $dbu) + [lindex $die 0]}] \
                [expr {round(($ylo - $origin_y) * $dbu) + [lindex $die 1]}] \
                [expr {round(($xhi - $origin_x) * $dbu) + [lindex $die 0]}] \
                [expr {round(($yhi - $origin_y) * $dbu) + [lindex $die 1]}]]
            lappend shapes "$layer [microns $dbu $corner_values]"
        }
        dict set found $name "$direction $use [join [lsort $shapes] {, }]"
    }
    set lef_signals {}
    dict for {name port} [dict get $abstract ports] {
        if {[lindex $port 1] eq "SIGNAL"} {
            dict set lef_signals $name [lindex $port 0]
        }
    }
    compare $expected $found DEF LEF "pins (direction, use, layer and shapes)"
    format "%d pins, names, directions, layers and shapes equal the DEF's, size %s um" \
        [dict size $found] [join $found_size " x "]
}

item "pin order" {
    read_before layout "routed DEF"
    set lines [split [string trimright [read_file $pin_order_file] "\n"] "\n"]
    set header "edge\tgroup\tport\tlayer\tx_um\ty_um"
    if {[lindex $lines 0] ne $header} {
        error "$pin_order_file does not begin with the header '[string map {"\t" " "} $header]'"
    }

    # Edge, layer and shape centre of every signal port of the DEF, as the file must give them.
    set expected {}
    dict for {name port} [dict get $layout ports] {
        if {[dict get $port use] ne "SIGNAL"} {
            continue
        }
        if {[llength [dict get $port shapes]] != 1} {
            error "DEF port $name has [llength [dict get $port shapes]] shapes, not one"
        }
        lassign [lindex [dict get $port shapes] 0] layer xlo ylo xhi yhi
        lassign $die die_xlo die_ylo die_xhi die_yhi
        if {$ylo == $die_ylo} {
            set edge south
        } elseif {$xlo == $die_xlo} {
            set edge west
        } elseif {$xhi == $die_xhi} {
            set edge east
        } elseif {$yhi == $die_yhi} {
            set edge north
        } else {
            error "DEF port $name is on no edge of the die"
        }
        dict set expected $name [list $edge $layer \
            {*}[microns $dbu [list [expr {($xlo + $xhi) / 2.0}] [expr {($ylo + $yhi) / 2.0}]]]]
    }

    set found {}
    set previous {}
    set groups {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]
                || ![string is double -strict [lindex $fields 5]]} {
            error "$pin_order_file line $number is not read by this check: '$line'"
        }
        lassign $fields edge group port layer x y
        if {[dict exists $found $port]} {
            error "$pin_order_file lists $port twice"
        }
        dict set found $port [list $edge $layer $x $y]
        set rank [lsearch -exact {south west east north} $edge]
        set along [expr {$edge in {south north} ? $x : $y}]
        if {$rank < 0} {
            error "$pin_order_file line $number names no edge: '$edge'"
        }
        if {[llength $previous] && ([lindex $previous 0] > $rank
                || ([lindex $previous 0] == $rank && [lindex $previous 1] >= $along))} {
            error "$pin_order_file line $number ($port) is out of order, west to east and south to north by edge"
        }
        set previous [list $rank $along]

        # A group is one run of pins on one edge.
        if {$group ne [lindex $groups end]} {
            if {$group in $groups} {
                error "$pin_order_file line $number ($port) splits group $group"
            }
            lappend groups $group
        }
    }
    compare $expected $found DEF "pin order file" "ports (edge, layer and position)"
    format "%d signal ports, edge, layer and position equal the DEF's, in %d groups of adjacent pins" \
        [dict size $found] [llength $groups]
}

item "netlist" {
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[lindex $corners 0].lib
    foreach view [lsort [glob $views_dir/sky130_sram_*.lib]] {
        read_liberty $view
    }
    read_verilog [existing $base.v]
    link_design $design
    read_before def_signals DEF
    read_before lef_signals LEF
    set netlist_ports {}
    foreach port [get_ports *] {
        dict set netlist_ports [get_full_name $port] [get_property $port direction]
    }
    compare $def_signals $netlist_ports DEF netlist "ports (direction)"
    compare $lef_signals $netlist_ports LEF netlist "ports (direction)"
    set netlist_buses [buses_of [dict keys $netlist_ports]]
    format "%d ports in %d buses and %d single bits, names and directions equal the DEF's and the LEF's" \
        [dict size $netlist_ports] [dict size $netlist_buses] \
        [llength [lsearch -all -not -regexp [dict keys $netlist_ports] {\[\d+\]$}]]
}

set clock_to_output {}
foreach corner $corners {
    item "liberty $corner" {
        read_before netlist_ports netlist
        set library [read_liberty_text [existing ${base}_$corner.lib] $design]
        if {[dict get $library name] ne "${design}_$corner"} {
            error "the library is named [dict get $library name], not ${design}_$corner"
        }

        # Conditions from the corner's name, as in ss_100C_1v60 or ff_n40C_1v95.
        if {![regexp {^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)$} $corner -> process minus degrees volts hundredths]} {
            error "corner $corner is not named as process_temperature_voltage"
        }
        set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
        set voltage $volts.$hundredths
        if {[dict get $library nom_temperature] != $temperature || [dict get $library nom_voltage] != $voltage} {
            error "nominal conditions are [dict get $library nom_temperature] C and [dict get $library nom_voltage] V, not $temperature C and $voltage V"
        }
        dict for {supply volts} [dict get $library voltage_map] {
            if {$supply in [dict keys $def_supplies] && [dict get $def_supplies $supply] eq "POWER" && $volts != $voltage} {
                error "the voltage map gives $supply $volts V, not $voltage V"
            }
        }
        if {[lsort [dict get $library pg_pins]] ne [lsort [dict keys $def_supplies]]} {
            error "supply pins are [lsort [dict get $library pg_pins]], the DEF's [lsort [dict keys $def_supplies]]"
        }

        # Pins as the timer reads them.
        read_liberty ${base}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        set liberty_pins {}
        set liberty_buses {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {[$port is_bus]} {
                set members {}
                set iterator [$port member_iterator]
                while {[$iterator has_next]} {
                    lappend members [get_name [$iterator next]]
                }
                $iterator finish
                dict set liberty_buses [get_name $port] [dict get [buses_of $members] [get_name $port]]
            } else {
                dict set liberty_pins [get_name $port] [sta::liberty_port_direction $port]
            }
        }
        compare $lef_signals $liberty_pins LEF Liberty "pins (direction)"
        compare $netlist_ports $liberty_pins netlist Liberty "pins (direction)"
        compare $netlist_buses $liberty_buses netlist Liberty "buses (range)"
        dict set clock_to_output $corner [dict get $library clock_to_output]
        format "%d pins in %d buses equal the netlist's and the LEF's, %s C and %s V nominal" \
            [dict size $liberty_pins] [dict size $liberty_buses] $temperature $voltage
    }
}

# The corners are listed from slow to fast, so every clock-to-output must fall along the list.
item "liberty corners" {
    foreach corner $corners {
        if {![dict exists $clock_to_output $corner]} {
            error "the $corner view was not read, see its own item"
        }
    }
    set outputs [dict keys [dict get $clock_to_output [lindex $corners 0]]]
    if {![llength $outputs]} {
        error "no output has a clock-to-output arc at [lindex $corners 0]"
    }
    set worse {}
    foreach output $outputs {
        set values [lmap corner $corners {dict get $clock_to_output $corner $output}]
        for {set index 1} {$index < [llength $values]} {incr index} {
            if {[lindex $values $index] >= [lindex $values $index-1]} {
                lappend worse "$output ([join $values { , }] ns)"
                break
            }
        }
    }
    if {[llength $worse]} {
        error "[llength $worse] of [llength $outputs] outputs are not faster from [lindex $corners 0] to [lindex $corners end]: [join [lrange $worse 0 2] {, }]"
    }
    set first [lindex $outputs 0]
    format "clock-to-output of all %d outputs falls from %s to %s (%s: %s ns)" [llength $outputs] \
        [lindex $corners 0] [lindex $corners end] $first [join [lmap corner $corners {dict get $clock_to_output $corner $first}] ", "]
}

set parasitic_totals {}
foreach corner $corners {
    item "spef $corner" {
        read_before netlist_ports netlist
        set spef [read_spef_text ${base}_$corner.spef]
        if {[dict get $spef DESIGN] ne $design} {
            error "the SPEF is of design [dict get $spef DESIGN], not $design"
        }
        if {[dict get $spef C_UNIT] ne "1 PF" || [dict get $spef R_UNIT] ne "1 OHM"} {
            error "units are [dict get $spef C_UNIT] and [dict get $spef R_UNIT], not 1 PF and 1 OHM"
        }
        compare $def_signals [dict get $spef ports] DEF SPEF "ports (direction)"

        # Every net that drives a pin must be annotated. Drivers with nothing on their net, as the
        # SRAMs' unused outputs, are left out.
        read_spef -name $corner ${base}_$corner.spef
        with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
            error "the annotation report has no count of unannotated drivers"
        }
        set listed 0
        set driving {}
        foreach line [lrange [split [string range $text [string first "unannotated drivers" $text] end] "\n"] 1 end] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                break
            }
            incr listed
            set net [get_nets -quiet -of_objects [layout_get_pins [string map {[ \\[ ] \\]} $name]]]
            if {$net ne "" && [llength [layout_get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend driving $name
            }
        }
        if {$listed != $unannotated} {
            error "the annotation report counts $unannotated unannotated drivers and lists $listed"
        }
        if {[llength $driving]} {
            error "[llength $driving] driven nets have no parasitics, such as [lindex $driving 0]"
        }

        set source ""
        if {[dict exists $flow_spefs [string range $corner 0 1]]} {
            set source [dict get $flow_spefs [string range $corner 0 1]]
            if {[catch {exec cmp -s ${base}_$corner.spef [existing $source]}]} {
                error "${base}_$corner.spef differs from the flow's extraction $source"
            }
            set source ", equal to $source"
        }
        dict set parasitic_totals $corner [list [dict get $spef capacitance] [dict get $spef resistance]]
        format "%d nets, %.2f pF and %.0f kohm in all, every driven net annotated%s" [dict get $spef nets] \
            [dict get $spef capacitance] [expr {[dict get $spef resistance] / 1000}] $source
    }
}

# Slow extraction takes the kit's largest resistance and capacitance, the fast one its smallest.
item "spef corners" {
    foreach corner $corners {
        if {![dict exists $parasitic_totals $corner]} {
            error "the $corner parasitics were not read, see their own item"
        }
    }
    foreach index {0 1} quantity {capacitance resistance} {
        set values [lmap corner $corners {lindex [dict get $parasitic_totals $corner] $index}]
        for {set step 1} {$step < [llength $values]} {incr step} {
            if {[lindex $values $step] >= [lindex $values $step-1]} {
                error "total $quantity does not fall from [lindex $corners $step-1] to [lindex $corners $step]"
            }
        }
    }
    format "total capacitance and resistance fall from %s to %s" [lindex $corners 0] [lindex $corners end]
}

foreach mode $modes {
    item "sdc $mode" {
        read_before netlist_ports netlist
        set unmatched {}
        set named_ports {}
        set read_failed [catch {read_sdc -mode $mode [existing ${base}_$mode.sdc]} message]
        if {[llength $unmatched]} {
            error "patterns that match nothing in the layout ([llength $unmatched]): [join [lrange $unmatched 0 2] {, }]"
        }
        if {$read_failed} {
            error $message
        }
        set foreign {}
        foreach port [lsort -unique $named_ports] {
            if {![dict exists $def_signals $port]} {
                lappend foreign $port
            }
        }
        if {[llength $foreign]} {
            error "ports not in the DEF: [join $foreign {, }]"
        }
        if {![dict exists $specified_clocks $mode]} {
            error "mode $mode has no specified clocks"
        }
        set clocks {}
        foreach clock [all_clocks] {
            set sources [join [lmap source [get_property $clock sources] {get_full_name $source}]]
            dict set clocks [get_name $clock] [list [expr {[get_property $clock period] + 0.0}] $sources]
        }
        set expected {}
        dict for {name clock} [dict get $specified_clocks $mode] {
            dict set expected $name [list [expr {[lindex $clock 0] + 0.0}] [lindex $clock 1]]
        }
        compare $expected $clocks specification SDC "clocks (period in ns and source port)"
        format "%s with the specified periods on their ports, %d ports named, all of the layout" \
            [join [lmap {name clock} $clocks {format "%s %g ns" $name [lindex $clock 0]}] ", "] \
            [llength [lsort -unique $named_ports]]
    }
}

item "gray pointer skew" {
    set lines [split [string trimright [read_file $gray_report] "\n"] "\n"]
    set header [lsearch -exact $lines "lane  bus    corner  bits  longest_ns  spread_ns  verdict"]
    if {$header < 0} {
        error "$gray_report has no table"
    }
    set rows {}
    set worst_spread {0.0 {}}
    set worst_longest {0.0 {}}
    foreach line [lrange $lines $header+1 end] {
        if {![regexp {^\s*(\d+)\s+(write|read)\s+(slow|fast)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(PASS|FAIL)$} $line \
                -> lane bus corner bits longest spread verdict]} {
            error "$gray_report has a row that this check does not read: '$line'"
        }
        set key "lane $lane $bus $corner"
        if {[dict exists $rows $key]} {
            error "$gray_report gives $key twice"
        }
        dict set rows $key $verdict
        if {$verdict ne "PASS" || $spread > $gray_spread_limit || $longest > $gray_longest_limit || $bits < 1} {
            error "$key misses: spread $spread ns, longest $longest ns, $verdict"
        }
        if {$spread > [lindex $worst_spread 0]} {
            set worst_spread [list $spread $key]
        }
        if {$longest > [lindex $worst_longest 0]} {
            set worst_longest [list $longest $key]
        }
    }
    foreach lane {0 1 2 3} {
        foreach bus {write read} {
            foreach corner {slow fast} {
                if {![dict exists $rows "lane $lane $bus $corner"]} {
                    error "$gray_report has no row for lane $lane $bus at the $corner corner"
                }
            }
        }
    }
    format "%d of %d buses and corners within %.1f ns spread and %.1f ns longest bit, worst spread %.3f ns (%s), longest %.3f ns (%s)" \
        [dict size $rows] [dict size $rows] $gray_spread_limit $gray_longest_limit {*}$worst_spread {*}$worst_longest
}

# VERDICT
if {$failures} {
    puts "HANDOFF CHECK FAIL: $failures [expr {$failures == 1 ? "item" : "items"}]"
    exit 1
}
puts "HANDOFF CHECK PASS"
exit 0
