source [file join [file dirname [info script]] clock.sdc]

# bist mode: the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# bist mode: resets come from the synchronizer, not from the test bypass
set_case_analysis 0 [get_ports test_mode]
# bist mode: the macros listen to their bist pins
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] boundary.sdc]
