set clock_period 40.0
source [file join [file dirname [info script]] clock.sdc]

# shift mode: every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the tester drives the resets through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]
# shift mode: the bist bus is idle
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] boundary.sdc]
