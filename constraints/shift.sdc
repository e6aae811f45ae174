set clock_period 40.0
source [file join [file dirname [info script]] clock.sdc]

# shift mode: the scan test at the tester's clock. scan_en is left free, so that shift (scan_en at 1),
# capture (at 0) and every path from scan_en itself are timed at 40 ns with no exception; this mode
# is the check of the four-period bound that the merged layout constraints give scan_en

# shift mode: the tester drives the resets through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds bist_en low through the scan test
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] boundary.sdc]
