# Deliberate test bug: in the placed layout, the surface map is turned back to R0, which puts its data
# face south, away from the read register.
read_db $::env(DB_IN)

set map [[ord::get_db_block] findInst u_volume_store.u_surface_map.u_macro]
if {$map eq "NULL" || [$map getOrient] eq "R0"} {
    error "map_turned: no surface map u_volume_store.u_surface_map.u_macro, or it is already R0"
}
set orient [$map getOrient]
set status [$map getPlacementStatus]
$map setPlacementStatus PLACED
$map setOrient R0
$map setPlacementStatus $status
puts "map_turned: [$map getName] turned from $orient to R0"

write_db $::env(DB_IN)
write_def [file rootname $::env(DB_IN)].def
