set_input_delay {*}$outside 0.0 [get_ports rst_n]

# rst_n is asynchronous to clk and enters through the two-stage synchronizer, so its wire is
# bounded to one period of the mode's clock from the pin, whatever the clock tree's latency
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]

# the synchronizer resolves rst_n at any time, and the tester holds it steady around the
# shift edges when test_mode bypasses the synchronizer, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
