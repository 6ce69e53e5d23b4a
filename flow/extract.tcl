set ::clock_tree_built 1
set scan_stitched 1
source flow/setup.tcl

# PARASITICS
# Each corner takes the kit's own extraction rules: the slow corner its maximum, the fast one its
# minimum. The database was written before, since extraction drops the router's patches.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_[string toupper $corner])
    write_spef $::flow_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/final_$corner.spef
    read_spef -corner shift_$corner $::flow_dir/final_$corner.spef
}

# REPORTS
report_corner_timing $::flow_dir/reports/13_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::flow_dir/reports/13_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $::flow_dir/reports/13_hold_fast.txt
foreach mode [timing_modes] {
    set_mode $mode
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_dir/reports/13_electrical_$mode.txt
}
