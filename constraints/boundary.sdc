set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set here [file dirname [info script]]
source [file join $here stream.sdc]
source [file join $here equalizer.sdc]
source [file join $here north.sdc]
source [file join $here reset.sdc]
