read_db $::env(DB_IN)

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so the chip reaches it only at
# the signal pins on its edges and the supply straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# TYPICAL PARASITICS
# The flow extracts the slow and fast corners only, so the typical one is extracted here with the
# kit's nominal rules.
extract_parasitics -ext_model_file $::env(EXTRACT_RULES_TYPICAL)
write_spef $::env(HANDOFF_SPEF)
