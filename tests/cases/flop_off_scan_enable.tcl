# Deliberate test bug: in the routed database, one flop of scan chain 6 has SCE tied low.
read_db $::env(DB_IN)
source tests/cases/chain_trace.tcl

# FLOP
# Stitching by location puts some flops right after their own D source, where D and SCD are one net
# and SCE makes no difference in shift. Such flops are passed over.
set chain [chain_flops 6]
foreach entry [lrange $chain [expr {[llength $chain] / 2}] end] {
    set flop [lindex $entry 0]
    if {[[$flop findITerm D] getNet] ne [[$flop findITerm SCD] getNet]} {
        break
    }
}
if {[[$flop findITerm D] getNet] eq [[$flop findITerm SCD] getNet]} {
    error "every flop in the second half of chain 6 takes D from its scan source"
}

# TIE SCE LOW
set block [ord::get_db_block]
set tie_cell [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie [odb::dbInst_create $block $tie_cell scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut_low]
[$tie findITerm LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "flop_off_scan_enable: SCE of [$flop getName] on chain 6 tied low"

write_db $::env(DB_IN)
