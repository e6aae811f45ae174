name,figure,value
minv,bench_cycles,10372
minv,bench_multipliers,6
minv,bench_packet_cycles,2508
minv,bench_power_from_ns,112
minv,bench_power_to_ns,86334
minv,bench_tone_cycles,22
minv,cell_area_um2,891881
minv,core_area_um2,3.57193e+06
minv,die_area_um2,3.65606e+06
minv,excepted_endpoints,1754
minv,exceptions,8
minv,hold_slack_ns,0.126284
minv,max_delays_ns,48.333
minv,packet_gap_cycles,0
minv,period_ns,8.333
minv,power_mw,41.911
minv,setup_slack_ns,0.841976
minv,synth_cells,38528
minv,timed_endpoints,55436
minv,tone_slots,126
minv,wire_length_um,5.13283e+06
minv-idle,bench_every_cycles,5016
minv-idle,bench_every_from_ns,23778
minv-idle,bench_every_to_ns,65577
minv-idle,bench_idle_cycles,3000
minv-idle,bench_idle_from_ns,1637
minv-idle,bench_idle_to_ns,26636
minv-idle,bench_multipliers,6
minv-idle,bench_packet_cycles,2508
minv-idle,bench_tone_cycles,22
minv-idle,cell_area_um2,891881
minv-idle,core_area_um2,3.57193e+06
minv-idle,die_area_um2,3.65606e+06
minv-idle,excepted_endpoints,1754
minv-idle,exceptions,8
minv-idle,hold_slack_ns,0.126284
minv-idle,max_delays_ns,48.333
minv-idle,packet_gap_cycles,0
minv-idle,period_ns,8.333
minv-idle,power_mw,8.31237
minv-idle,setup_slack_ns,0.841976
minv-idle,synth_cells,38528
minv-idle,timed_endpoints,55436
minv-idle,tone_slots,126
minv-idle,wire_length_um,5.13283e+06
minv-rev61-idle,bench_every_cycles,5016
minv-rev61-idle,bench_every_from_ns,23778
minv-rev61-idle,bench_every_to_ns,65577
minv-rev61-idle,bench_idle_cycles,3000
minv-rev61-idle,bench_idle_from_ns,1637
minv-rev61-idle,bench_idle_to_ns,26636
minv-rev61-idle,bench_multipliers,6
minv-rev61-idle,bench_packet_cycles,2508
minv-rev61-idle,bench_tone_cycles,22
minv-rev61-idle,cell_area_um2,883491
minv-rev61-idle,core_area_um2,3.57193e+06
minv-rev61-idle,die_area_um2,3.65606e+06
minv-rev61-idle,excepted_endpoints,1376
minv-rev61-idle,exceptions,10
minv-rev61-idle,hold_slack_ns,0.107955
minv-rev61-idle,max_delays_ns,48.333
minv-rev61-idle,packet_gap_cycles,0
minv-rev61-idle,period_ns,8.333
minv-rev61-idle,power_mw,8.55357
minv-rev61-idle,setup_slack_ns,0.697094
minv-rev61-idle,synth_cells,38642
minv-rev61-idle,timed_endpoints,54827
minv-rev61-idle,tone_slots,126
minv-rev61-idle,wire_length_um,4.97126e+06
minv130,bench_cycles,10372
minv130,bench_multipliers,6
minv130,bench_packet_cycles,2508
minv130,bench_power_from_ns,104
minv130,bench_power_to_ns,79693
minv130,bench_tone_cycles,22
minv130,cell_area_um2,891881
minv130,core_area_um2,3.57193e+06
minv130,die_area_um2,3.65606e+06
minv130,excepted_endpoints,1754
minv130,exceptions,8
minv130,hold_slack_ns,0.126284
minv130,max_delays_ns,47.692
minv130,packet_gap_cycles,0
minv130,period_ns,7.692
minv130,power_mw,45.4078
minv130,setup_slack_ns,0.200976
minv130,synth_cells,38528
minv130,timed_endpoints,55436
minv130,tone_slots,126
minv130,wire_length_um,5.13283e+06
minv130-idle,bench_every_cycles,5016
minv130-idle,bench_every_from_ns,21949
minv130-idle,bench_every_to_ns,60532
minv130-idle,bench_idle_cycles,3000
minv130-idle,bench_idle_from_ns,1511
minv130-idle,bench_idle_to_ns,24587
minv130-idle,bench_multipliers,6
minv130-idle,bench_packet_cycles,2508
minv130-idle,bench_tone_cycles,22
minv130-idle,cell_area_um2,891881
minv130-idle,core_area_um2,3.57193e+06
minv130-idle,die_area_um2,3.65606e+06
minv130-idle,excepted_endpoints,1754
minv130-idle,exceptions,8
minv130-idle,hold_slack_ns,0.126284
minv130-idle,max_delays_ns,47.692
minv130-idle,packet_gap_cycles,0
minv130-idle,period_ns,7.692
minv130-idle,power_mw,9.00389
minv130-idle,setup_slack_ns,0.200976
minv130-idle,synth_cells,38528
minv130-idle,timed_endpoints,55436
minv130-idle,tone_slots,126
minv130-idle,wire_length_um,5.13283e+06
minv130-rev61-idle,bench_every_cycles,5016
minv130-rev61-idle,bench_every_from_ns,21949
minv130-rev61-idle,bench_every_to_ns,60532
minv130-rev61-idle,bench_idle_cycles,3000
minv130-rev61-idle,bench_idle_from_ns,1511
minv130-rev61-idle,bench_idle_to_ns,24587
minv130-rev61-idle,bench_multipliers,6
minv130-rev61-idle,bench_packet_cycles,2508
minv130-rev61-idle,bench_tone_cycles,22
minv130-rev61-idle,cell_area_um2,883491
minv130-rev61-idle,core_area_um2,3.57193e+06
minv130-rev61-idle,die_area_um2,3.65606e+06
minv130-rev61-idle,excepted_endpoints,1376
minv130-rev61-idle,exceptions,10
minv130-rev61-idle,hold_slack_ns,0.107955
minv130-rev61-idle,max_delays_ns,47.692
minv130-rev61-idle,packet_gap_cycles,0
minv130-rev61-idle,period_ns,7.692
minv130-rev61-idle,power_mw,9.2652
minv130-rev61-idle,setup_slack_ns,0.056094
minv130-rev61-idle,synth_cells,38642
minv130-rev61-idle,timed_endpoints,54827
minv130-rev61-idle,tone_slots,126
minv130-rev61-idle,wire_length_um,4.97126e+06
minv130_eco,bench_cycles,10372
minv130_eco,bench_multipliers,6
minv130_eco,bench_packet_cycles,2508
minv130_eco,bench_power_from_ns,104
minv130_eco,bench_power_to_ns,79693
minv130_eco,bench_tone_cycles,22
minv130_eco,cell_area_um2,891881
minv130_eco,core_area_um2,3.57193e+06
minv130_eco,die_area_um2,3.65606e+06
minv130_eco,excepted_endpoints,1756
minv130_eco,exceptions,8
minv130_eco,hold_slack_ns,0.126284
minv130_eco,max_delays_ns,47.692
minv130_eco,packet_gap_cycles,0
minv130_eco,period_ns,7.692
minv130_eco,power_mw,45.4098
minv130_eco,setup_slack_ns,0.205956
minv130_eco,synth_cells,38528
minv130_eco,timed_endpoints,55453
minv130_eco,tone_slots,126
minv130_eco,wire_length_um,5.13201e+06
minv130_rev61,bench_cycles,10372
minv130_rev61,bench_multipliers,6
minv130_rev61,bench_packet_cycles,2508
minv130_rev61,bench_power_from_ns,104
minv130_rev61,bench_power_to_ns,79693
minv130_rev61,bench_tone_cycles,22
minv130_rev61,cell_area_um2,883491
minv130_rev61,core_area_um2,3.57193e+06
minv130_rev61,die_area_um2,3.65606e+06
minv130_rev61,excepted_endpoints,1376
minv130_rev61,exceptions,10
minv130_rev61,hold_slack_ns,0.107955
minv130_rev61,max_delays_ns,47.692
minv130_rev61,packet_gap_cycles,0
minv130_rev61,period_ns,7.692
minv130_rev61,power_mw,45.4411
minv130_rev61,setup_slack_ns,0.056094
minv130_rev61,synth_cells,38642
minv130_rev61,timed_endpoints,54827
minv130_rev61,tone_slots,126
minv130_rev61,wire_length_um,4.97126e+06
minv_eco,bench_cycles,10372
minv_eco,bench_multipliers,6
minv_eco,bench_packet_cycles,2508
minv_eco,bench_power_from_ns,112
minv_eco,bench_power_to_ns,86334
minv_eco,bench_tone_cycles,22
minv_eco,cell_area_um2,891881
minv_eco,core_area_um2,3.57193e+06
minv_eco,die_area_um2,3.65606e+06
minv_eco,excepted_endpoints,1756
minv_eco,exceptions,8
minv_eco,hold_slack_ns,0.126284
minv_eco,max_delays_ns,48.333
minv_eco,packet_gap_cycles,0
minv_eco,period_ns,8.333
minv_eco,power_mw,41.9128
minv_eco,setup_slack_ns,0.846956
minv_eco,synth_cells,38528
minv_eco,timed_endpoints,55453
minv_eco,tone_slots,126
minv_eco,wire_length_um,5.13201e+06
minv_rev61,bench_cycles,10372
minv_rev61,bench_multipliers,6
minv_rev61,bench_packet_cycles,2508
minv_rev61,bench_power_from_ns,112
minv_rev61,bench_power_to_ns,86334
minv_rev61,bench_tone_cycles,22
minv_rev61,cell_area_um2,883491
minv_rev61,core_area_um2,3.57193e+06
minv_rev61,die_area_um2,3.65606e+06
minv_rev61,excepted_endpoints,1376
minv_rev61,exceptions,10
minv_rev61,hold_slack_ns,0.107955
minv_rev61,max_delays_ns,48.333
minv_rev61,packet_gap_cycles,0
minv_rev61,period_ns,8.333
minv_rev61,power_mw,41.9416
minv_rev61,setup_slack_ns,0.697094
minv_rev61,synth_cells,38642
minv_rev61,timed_endpoints,54827
minv_rev61,tone_slots,126
minv_rev61,wire_length_um,4.97126e+06
