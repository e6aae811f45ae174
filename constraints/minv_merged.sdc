# synthesis and layout time the three modes at once: the functional clock with scan_en and
# bist_en left free, so that shift and bist paths get setup and hold repair too
set clock_period 8.333
source [file join [file dirname [info script]] clock.sdc]

# test_mode is static in every mode, and its only paths (through the reset bypass) are bounded
# in the shift mode by the period of 40 ns; held here, the reset trees are timed from the synchronizer
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

source [file join [file dirname [info script]] drivers.sdc]
