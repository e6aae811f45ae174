set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 3.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
