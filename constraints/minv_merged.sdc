# synthesis and layout time the three modes at once: the functional clock with scan_en and
# bist_en left free, so that shift and bist paths get setup and hold repair too. The layout is built
# for the 130 MHz grade and signed off at both.
source [file join [file dirname [info script]] grade_130.sdc]
source [file join [file dirname [info script]] clock.sdc]

# test_mode is set before a mode starts and does not change while clk runs. Every sign-off mode holds
# it by case analysis (0 in func and bist, 1 in shift), so no mode times its paths (the reset bypass and
# the spare gates' enable). Held at 0 here, the reset trees are timed from the synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

# scan_en toggles only in the scan test, whose clock is 40 ns: func and bist hold it at 0 by case
# analysis, and shift times every path from it at 40 ns with no exception. Its paths here therefore get
# four core periods (30.8 ns, shorter than the 40 ns that shift checks) and hold stays at the launch
# edge, as shift checks it. At one period the flow builds the scan_en tree and the paths behind it
# for a speed that no mode asks of them.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

source [file join [file dirname [info script]] drivers.sdc]
