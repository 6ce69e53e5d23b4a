# Deliberate test bug: in the placed layout, scan chain 3 ends on a synchronizer's first stage.
read_db $::env(DB_IN)
source tests/cases/chain_trace.tcl

set moved {u_lane_rx3.u_read_gray_sync.meta\[2\]$_DFF_PN0_}
set chain [chain_flops 3]
set at [lsearch -exact [lmap entry $chain {[lindex $entry 0] getName}] $moved]
if {$at < 1} {
    error "$moved is not on chain 3, or already ends it"
}

# NEW LINKS
# The flop after the moved one takes its scan input, the moved flop takes the last flop's Q, and
# the scan_out buffer takes the moved flop's Q.
lassign [lindex $chain $at] flop next_pin
set tail_pin [lindex $chain 0 1]
set scan_pin [$flop findITerm SCD]
set before_net [$scan_pin getNet]
set tail_net [$tail_pin getNet]
set moved_net [[$flop findITerm Q] getNet]
foreach {pin net} [list $next_pin $before_net $scan_pin $tail_net $tail_pin $moved_net] {
    $pin disconnect
    $pin connect $net
}
set place [expr {[llength $chain] - $at}]
puts "chain_ends_on_sync: $moved moved from place $place to the end of chain 3"

write_db $::env(DB_IN)
write_def [file rootname $::env(DB_IN)].def
