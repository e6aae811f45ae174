source [file join [file dirname [info script]] clock.sdc]

# functional mode: the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets come from the synchronizer, not from the test bypass
set_case_analysis 0 [get_ports test_mode]
# functional mode: the macros listen to their functional pins
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] boundary.sdc]
