source flow/setup.tcl
check_macros
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
check_supplies

report_design_area
save_stage 6_global_place
