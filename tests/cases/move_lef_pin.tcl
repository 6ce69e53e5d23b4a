# Deliberate test bug: moves every shape of one pin of a LEF abstract along x, so that the abstract
# no longer matches the layout it was written from.
#
# Usage: tclsh move_lef_pin.tcl LEF PIN DX_UM
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh move_lef_pin.tcl LEF PIN DX_UM"
    exit 2
}
lassign $argv path pin dx

set channel [open $path r]
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set moved 0
set result {}
foreach line $lines {
    set statement [string trim $line]
    if {$statement eq "PIN $pin"} {
        set inside 1
    } elseif {$inside && $statement eq "END $pin"} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head xlo ylo xhi yhi tail]} {
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$xlo + $dx}] $ylo [expr {$xhi + $dx}] $yhi $tail]
        incr moved
    }
    lappend result $line
}
if {!$moved} {
    puts stderr "move_lef_pin: $pin has no shapes in $path"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "move_lef_pin: $moved shapes of $pin moved by $dx um in $path"
