# Deliberate test bug: the functional constraints and one more input delay, on a misspelled port.
source constraints/func.sdc

set_input_delay -clock core_clk -max 5.0 [get_ports req_vaild]
