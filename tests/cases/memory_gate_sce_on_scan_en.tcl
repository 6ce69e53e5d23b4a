# Deliberate test bug: in the placed layout, bank 0's memory clock gate takes SCE from scan_en, as the
# other clock gates do, so it would pass the clock in shift.
read_db $::env(DB_IN)

set block [ord::get_db_block]
set gate [$block findInst u_volume_store.u_bank0.u_clock_gate.u_gate]
if {$gate eq "NULL"} {
    error "memory_gate_sce_on_scan_en: no memory clock gate u_volume_store.u_bank0.u_clock_gate.u_gate"
}
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "memory_gate_sce_on_scan_en: SCE of [$gate getName] on scan_en"

write_db $::env(DB_IN)
write_def [file rootname $::env(DB_IN)].def
