# Deliberate test bug: in the placed layout, the surface map's clk1 takes the gated clock of its clk0
# while csb1 stays tied off, so a port without a select is clocked.
read_db $::env(DB_IN)
source tests/cases/chain_trace.tcl

set map [[ord::get_db_block] findInst u_volume_store.u_surface_map.u_macro]
if {$map eq "NULL"} {
    error "map_port1_clocked: no surface map u_volume_store.u_surface_map.u_macro"
}
set select [driver_of [[$map findITerm csb1] getNet]]
if {$select eq "" || ![string match *__conb_* [[[$select getInst] getMaster] getName]]} {
    error "map_port1_clocked: csb1 of [$map getName] is not tied off"
}
set clock [$map findITerm clk1]
$clock disconnect
$clock connect [[$map findITerm clk0] getNet]
puts "map_port1_clocked: clk1 of [$map getName] on [[[$map findITerm clk0] getNet] getName], csb1 tied off"

write_db $::env(DB_IN)
write_def [file rootname $::env(DB_IN)].def
