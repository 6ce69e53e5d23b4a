source flow/handoff_setup.tcl
set mode_sdc $::env(HANDOFF_MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]

# MODE AS READ
# The tool's own account of the mode is kept beside the flattened file, for the read-back check.
set ::clock_tree_built 1
read_constraints $mode_sdc
write_sdc $::env(HANDOFF_SCRATCH)/${mode}_read.sdc

# MEAN CLOCK ARRIVAL
# The helper picks the register nearest each clock's mean arrival over every corner loaded here.
set reference_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "constraints: $name has no reference pin on the routed layout"
    }
    dict set reference_pins $name [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]
}

# FLATTENING
# Each sourced file is written in place of its source line, except the helper, whose
# at_mean_arrival calls become the pins found above. A call left in the text stops the stage.
proc flatten {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {[is_helper $sourced]} {
                continue
            }
            if {[llength $lines] && [lindex $lines end] ne ""} {
                lappend lines ""
            }
            lappend lines "# $sourced" {*}[flatten $sourced]
            continue
        }
        regsub -all {\[at_mean_arrival ([^]\s]+)\]} $line \
            {[list -clock \1 -reference_pin [get_pins [dict get $reference_pins \1]]]} line
        if {[regexp {mean_clock_arrival|at_mean_arrival} $line]} {
            error "constraints: $path keeps a call to the helper: [string trim $line]"
        }
        if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
            lappend lines $line
        }
    }
    return $lines
}

proc is_helper {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regexp -line {^\s*proc\s+at_mean_arrival\s} $text
}

set body [flatten $mode_sdc]

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# Mode $mode of $design, written by flow/handoff_sdc.tcl from $mode_sdc and the files"
puts $channel "# that it sources. Port delays that count from the mean clock arrival name the register clock"
puts $channel "# pin nearest that mean over the corners $corners of the routed layout."
puts $channel "set reference_pins \{"
dict for {name pin} $reference_pins {
    puts $channel "    $name \{$pin\}"
}
puts $channel "\}"
puts $channel ""
puts $channel [join $body "\n"]
puts $channel ""
puts $channel "# CLOCK TREES"
puts $channel "# The helper propagates every clock once the tree is built, so the flattened mode does it here."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
