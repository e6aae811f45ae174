name,figure,value
minv,bench_cycles,10372
minv,bench_multipliers,6
minv,bench_packet_cycles,2508
minv,bench_power_from_ns,112
minv,bench_power_to_ns,86334
minv,bench_tone_cycles,22
minv,cell_area_um2,851605
minv,core_area_um2,3.57193e+06
minv,die_area_um2,3.65606e+06
minv,excepted_endpoints,1352
minv,exceptions,10
minv,hold_slack_ns,0.142673
minv,max_delays_ns,48.333
minv,packet_gap_cycles,0
minv,period_ns,8.333
minv,power_mw,41.885
minv,setup_slack_ns,0.243583
minv,synth_cells,38448
minv,timed_endpoints,54657
minv,tone_slots,126
minv,wire_length_um,5.15525e+06
