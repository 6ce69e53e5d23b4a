# SCAN PORTS
# The tester's budget is a fifth of the core clock period on each side. In functional mode the lane
# chains' ports are timed on their own lane clocks, since their flops are.
set scan_budget [expr {0.2 * [get_property [get_clocks core_clk] period]}]
foreach bit {0 1 2 3 4 5 6 7} {
    set scan_clock [at_mean_arrival core_clk]
    if {$bit < 4 && [llength [get_clocks -quiet lane_clk$bit]]} {
        set scan_clock [at_mean_arrival lane_clk$bit]
    }
    set_input_delay {*}$scan_clock -max $scan_budget [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$scan_clock -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$scan_clock -max $scan_budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$scan_clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}
