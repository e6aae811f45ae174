set_input_delay {*}$outside -max 3.8 [get_ports {eq_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {eq_addr[*]}]

set_output_delay {*}$outside -max 4.2 [get_ports {eq_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {eq_rdata[*]}]
