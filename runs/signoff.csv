name,figure,value
age_tile,bench_block_cycles,2048
age_tile,cell_area_um2,2323.02
age_tile,core_area_um2,4051.43
age_tile,die_area_um2,4150.52
age_tile,excepted_endpoints,0
age_tile,exceptions,2
age_tile,hold_slack_ns,0.006864
age_tile,period_ns,0.8
age_tile,power_mw,9.44955
age_tile,setup_slack_ns,0.048567
age_tile,synth_cells,12204
age_tile,timed_endpoints,11738
age_tile,wire_length_um,66224.9
age_top,bench_block_cycles,2048
age_top,cell_area_um2,3478.72
age_top,core_area_um2,60877.7
age_top,die_area_um2,62578.8
age_top,excepted_endpoints,244
age_top,exceptions,18
age_top,hold_slack_ns,0.007371
age_top,max_delays_ns,5.8
age_top,own_power_mw,26.6882
age_top,period_ns,0.8
age_top,power_mw,134.285
age_top,setup_slack_ns,0.024849
age_top,synth_cells,11258
age_top,timed_endpoints,25394
age_top,wire_length_um,403578
