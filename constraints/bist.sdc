source [file join [file dirname [info script]] clock.sdc]

# bist mode: the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# bist mode: resets come from the synchronizer, not from the test bypass
set_case_analysis 0 [get_ports test_mode]
# bist_en is left free: it changes while clk runs, at every BIST entry and exit, so its path to its port
# register is timed here with the north budget

source [file join [file dirname [info script]] boundary.sdc]
