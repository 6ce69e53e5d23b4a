foreach name {LAYOUT_DEF SPEF_DIR VIEWS_DIR EXTRACT_RULES_SLOW EXTRACT_RULES_FAST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "Error: extraction: $name is not set or names nothing"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd

# LAYOUT
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# CONTACT RESISTANCE
# The technology LEF gives the cut layers no resistance. Each cut takes the kit's nominal contact
# resistance in ohms, from the sky130A Magic technology file, as the sign-off's extraction does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# The kit's maximum rules at the slow corner and its minimum at the fast one, first model of each.
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_[string toupper $corner])
    write_spef $::env(SPEF_DIR)/$corner.spef
}
