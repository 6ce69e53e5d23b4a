source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCKS
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 13.889 [get_ports "lane_clk\[$lane\]"]
    set_clock_uncertainty -setup 0.40 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# MODE
# Functional mode: the lane roots take their own pins and scan shifting is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shifting is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc

# LANE INPUTS
# The PHY's window counts from the lane clock edge at the pin, so these delays name the clock alone and
# take no reference pin inside the block.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list "lane_ctrl\[$lane\]" "lane_data\[[expr {8 * $lane + 7}]:[expr {8 * $lane}]\]"]]
    set_input_delay -clock lane_clk$lane -max 7.0 $lane_inputs
    set_input_delay -clock lane_clk$lane -min 2.0 $lane_inputs
}

source constraints/host_link.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
