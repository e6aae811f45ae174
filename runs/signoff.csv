name,figure,value
minv,bench_cycles,10370
minv,bench_multipliers,6
minv,bench_packet_cycles,2508
minv,bench_power_from_ns,112
minv,bench_power_to_ns,86317
minv,bench_tone_cycles,22
minv,cell_area_um2,1.00391e+06
minv,core_area_um2,3.89416e+06
minv,die_area_um2,3.98198e+06
minv,excepted_endpoints,782
minv,exceptions,11
minv,hold_slack_ns,0.128907
minv,max_delays_ns,48.333
minv,packet_gap_cycles,0
minv,period_ns,8.333
minv,power_mw,61.9985
minv,setup_slack_ns,0.239662
minv,synth_cells,51355
minv,timed_endpoints,50455
minv,tone_slots,126
minv,wire_length_um,5.65079e+06
