source eco/corner_timing.tcl

set corner $::env(NET_REPORT_CORNER)
load_corner $::env(NET_REPORT_DB) $corner {func} $::env(NET_REPORT_SPEF)
set scene [scene_name func $corner]

proc path_slack {delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $::scene -group_path_count 1]
    if {![llength $paths]} {
        return -
    }
    format %.4f [get_property [lindex $paths 0] slack]
}

proc pin_name {iterm} {
    string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]
}

# A pin by the database's name, with the brackets of a register's name escaped for the timer.
proc timer_pin {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

set block [ord::get_db_block]
set channel [open $::env(NET_REPORT_FILE) w]
puts $channel [join {corner net driver loads pin_ff wire_ff total_ff worst_slew_ns slew_limit_ns setup_ns hold_ns} \t]

# NETS
# Load, the worst slew at any pin of the net, and the worst setup and hold slack through its driver.
foreach name $::env(NET_REPORT_NETS) {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        puts $channel [join [list $corner $name absent] \t]
        continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
        lappend pins [pin_name $iterm]
    }
    if {$driver eq ""} {
        error "net report: $name has no driver"
    }
    with_output_to_variable text [list report_net -corner $scene -digits 5 [get_nets [string map {[ \\[ ] \\]} $name]]]
    set pin_cap [set wire_cap [set total_cap -]]
    regexp {Pin capacitance:\s*([0-9.]+)} $text -> pin_cap
    regexp {Wire capacitance:\s*([0-9.]+)} $text -> wire_cap
    regexp {Total capacitance:\s*([0-9.]+)} $text -> total_cap
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [timer_pin $pin] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    set limit -
    with_output_to_variable limits [list report_check_types -max_slew -corner $scene -verbose \
        -net [get_nets [string map {[ \\[ ] \\]} $name]]]
    regexp {max slew\s+([0-9.]+)} $limits -> limit
    set driver_pin [timer_pin [pin_name $driver]]
    puts $channel [join [list $corner $name [pin_name $driver] [expr {[llength $pins] - 1}] \
        [expr {$pin_cap eq "-" ? "-" : [format %.2f [expr {$pin_cap * 1e3}]]}] \
        [expr {$wire_cap eq "-" ? "-" : [format %.2f [expr {$wire_cap * 1e3}]]}] \
        [expr {$total_cap eq "-" ? "-" : [format %.2f [expr {$total_cap * 1e3}]]}] \
        [format %.4f $worst] $limit \
        [path_slack max -through $driver_pin] [path_slack min -through $driver_pin]] \t]
}

# ENDPOINTS
# Worst setup and hold slack at each endpoint, and over the paths from each named port.
puts $channel [join {corner endpoint from setup_ns hold_ns} \t]
foreach pin $::env(NET_REPORT_ENDPOINTS) {
    set endpoint [timer_pin $pin]
    puts $channel [join [list $corner $pin any [path_slack max -to $endpoint] [path_slack min -to $endpoint]] \t]
    foreach port $::env(NET_REPORT_PORTS) {
        puts $channel [join [list $corner $pin $port [path_slack max -from [get_ports $port] -to $endpoint] \
            [path_slack min -from [get_ports $port] -to $endpoint]] \t]
    }
}
close $channel
