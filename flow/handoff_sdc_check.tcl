source flow/handoff_setup.tcl
set mode [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]

# READ BACK
# The flattened mode, read without the helper, must leave the tool with the same constraints as
# the mode's own files. Only the comment lines of the written files may differ.
read_constraints $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_SCRATCH)/${mode}_flat.sdc

proc constraint_lines {path} {
    set channel [open $path r]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
    close $channel
    return $lines
}

set expected [constraint_lines $::env(HANDOFF_SCRATCH)/${mode}_read.sdc]
set found [constraint_lines $::env(HANDOFF_SCRATCH)/${mode}_flat.sdc]
set count [expr {max([llength $expected], [llength $found])}]
for {set index 0} {$index < $count} {incr index} {
    if {[lindex $expected $index] ne [lindex $found $index]} {
        error "constraints: $::env(HANDOFF_SDC) differs from $::env(HANDOFF_MODE_SDC) at written line $index:\
            expected '[lindex $expected $index]', found '[lindex $found $index]'"
    }
}
puts "constraints: $::env(HANDOFF_SDC) reads back as $::env(HANDOFF_MODE_SDC), [llength $expected] lines"
