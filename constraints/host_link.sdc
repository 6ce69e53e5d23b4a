# REQUEST PORT
set host_clock [at_mean_arrival core_clk]
set_input_delay {*}$host_clock -max 5.0 [get_ports {req_data[*] req_valid}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {req_data[*] req_valid}]
set_output_delay {*}$host_clock -max 5.0 [get_ports req_ready]
set_output_delay {*}$host_clock -min 0.0 [get_ports req_ready]

# SLICE PORT
# slice_ready comes from the same host link logic as the request port and takes its input budget.
set_input_delay {*}$host_clock -max 5.0 [get_ports slice_ready]
set_input_delay {*}$host_clock -min 0.0 [get_ports slice_ready]
set_output_delay {*}$host_clock -max 5.5 [get_ports {slice_data[*] slice_valid slice_last}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {slice_data[*] slice_valid slice_last}]
