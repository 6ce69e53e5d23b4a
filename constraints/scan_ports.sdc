# SCAN PORTS
# The tester's budget is a fifth of the core clock period on each side.
set scan_clock [at_mean_arrival core_clk]
set scan_budget [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
