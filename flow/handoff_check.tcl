set design $::env(DESIGN_NAME)
set handoff_dir $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set corners $::env(HANDOFF_CORNERS)

# TIMING VIEWS
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $handoff_dir/${design}_$corner.lib
}

# PINS
# Every view and the abstract have the same signal pins.
proc signal_pins_of_lef {path} {
    set channel [open $path r]
    set pins {}
    set name ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
            lappend pins $name
            set name ""
        }
    }
    close $channel
    lsort $pins
}

proc signal_pins_of_view {corner} {
    set pins {}
    foreach port [get_lib_pins -of_objects [get_lib_cells ${::design}_$corner/$::design]] {
        if {![$port is_bus]} {
            lappend pins [get_name $port]
        }
    }
    lsort $pins
}

set lef_pins [signal_pins_of_lef $handoff_dir/$design.lef]
if {![llength $lef_pins]} {
    error "views: $handoff_dir/$design.lef has no signal pins"
}
foreach corner $corners {
    if {[signal_pins_of_view $corner] ne $lef_pins} {
        error "views: the $corner view and the abstract differ in their signal pins"
    }
}
puts "views: [llength $lef_pins] signal pins in the abstract and in every view"

# CHECK TOP
# The block alone under a top of its own, clocked at the block's core_clk period. The clock is
# propagated, as at the chip, so the figures include the block's own tree.
set period 12.5
set load 0.020
set channel [open $scratch/check_top.v w]
puts $channel "module check_top (core_clk, req_data, slice_data);"
puts $channel "  input core_clk;"
puts $channel "  input \[31:0\] req_data;"
puts $channel "  output \[31:0\] slice_data;"
puts $channel "  $design block (.core_clk(core_clk), .req_data(req_data), .slice_data(slice_data));"
puts $channel "endmodule"
close $channel
read_verilog $scratch/check_top.v
link_design check_top

create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock core_clk [get_ports {req_data[0]}]
set_output_delay 0.0 -clock core_clk [get_ports {slice_data[0]}]
set_load $load [get_ports {slice_data[0]}]

# FIGURES
proc path_time {kind to delay corner} {
    set ends [find_timing_paths -to $to -path_delay $delay -corner $corner]
    if {![llength $ends]} {
        error "views: no $delay path to [get_full_name $to] at $corner"
    }
    sta::time_sta_ui [[lindex $ends 0] $kind]
}

set output [get_ports {slice_data[0]}]
set input [get_pins {block/req_data[0]}]
set figures {}
foreach corner $corners {
    dict set figures $corner [list \
        [path_time data_arrival_time $output max $corner] \
        [path_time data_arrival_time $output min $corner] \
        [expr {$period - [path_time data_required_time $input max $corner]}] \
        [path_time data_required_time $input min $corner]]
}

set channel [open $::env(HANDOFF_REPORT) w]
foreach out [list stdout $channel] {
    puts $out [format "%-14s %18s %18s %14s %13s" corner "slice_data\[0\] max" "slice_data\[0\] min" \
        "req_data\[0\]" "req_data\[0\]"]
    puts $out [format "%-14s %18s %18s %14s %13s" "" "clock to output" "clock to output" setup hold]
    dict for {corner values} $figures {
        puts $out [format "%-14s %15.3f ns %15.3f ns %11.3f ns %10.3f ns" $corner {*}$values]
    }
    puts $out "Propagated clock at the block's pin, $load pF on slice_data\[0\], ideal input edges."
}
close $channel

# CORNER ORDER
# The corners are listed from slow to fast, and each view must give a shorter clock-to-output than
# the one before. A view written with a slower corner loaded beside its own fails here.
set previous ""
dict for {corner values} $figures {
    set delay [lindex $values 0]
    if {$previous ne "" && $delay >= [lindex $previous 1]} {
        error [format "views: the %s view gives a clock-to-output of %.3f ns, not shorter than %.3f ns at %s" \
            $corner $delay [lindex $previous 1] [lindex $previous 0]]
    }
    set previous [list $corner $delay]
}
puts "views: clock-to-output falls from corner to corner"
