source /opt/signoff/sdc.tcl

# CORE CLOCK
# In scan shift the clock muxes put core_clk onto every lane root, so it is the only clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Scan shift: the clock muxes select core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc

# LANE INPUTS
# The lane registers run on the core clock tree here, so the window counts from its mean arrival.
set lane_inputs [get_ports {lane_ctrl[*] lane_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 7.0 $lane_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 2.0 $lane_inputs

source constraints/host_link.sdc
source constraints/scan_ports.sdc

# SCAN ENABLE
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_budget [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

source constraints/crossings.sdc
