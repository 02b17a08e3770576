name,figure,value
age_tile,bench_block_cycles,2048
age_tile,cell_area_um2,2315.03
age_tile,core_area_um2,4051.43
age_tile,die_area_um2,4150.52
age_tile,excepted_endpoints,0
age_tile,exceptions,2
age_tile,hold_slack_ns,0.006975
age_tile,period_ns,0.893
age_tile,power_mw,8.91819
age_tile,setup_slack_ns,0.036809
age_tile,synth_cells,11899
age_tile,timed_endpoints,11626
age_tile,wire_length_um,68995.2
age_top,bench_block_cycles,2048
age_top,cell_area_um2,3998.39
age_top,core_area_um2,60877.7
age_top,die_area_um2,62578.8
age_top,excepted_endpoints,244
age_top,exceptions,18
age_top,hold_slack_ns,0.003683
age_top,max_delays_ns,5.893
age_top,period_ns,0.893
age_top,power_mw,140.936
age_top,setup_slack_ns,0.105687
age_top,synth_cells,10997
age_top,timed_endpoints,24856
age_top,wire_length_um,379945
