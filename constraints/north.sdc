# bist bus
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max 4.2 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.2 [get_ports {bist_dout[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_dout[*]}]

# status
set_output_delay {*}$outside -max 4.2 [get_ports status_*]
set_output_delay {*}$outside -min 0.0 [get_ports status_*]

# scan and test
set test_inputs [get_ports {scan_en scan_in[*] test_mode}]
set_input_delay {*}$outside -max 4.2 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
