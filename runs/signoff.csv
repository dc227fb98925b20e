name,figure,value
apc_lane,bench_pulse_cycles,243702
apc_lane,cell_area_um2,12993.9
apc_lane,core_area_um2,30028.5
apc_lane,die_area_um2,30787.4
apc_lane,excepted_endpoints,0
apc_lane,exceptions,6
apc_lane,hold_slack_ns,0.013774
apc_lane,period_ns,1
apc_lane,power_mw,59.997
apc_lane,setup_slack_ns,0.027124
apc_lane,synth_cells,70867
apc_lane,timed_endpoints,93862
apc_lane,wire_length_um,659662
entiat_apc,bench_pulse_cycles,243702
entiat_apc,cell_area_um2,8751.15
entiat_apc,core_area_um2,373994
entiat_apc,die_area_um2,376802
entiat_apc,excepted_endpoints,3696
entiat_apc,exceptions,18
entiat_apc,hold_slack_ns,0.007795
entiat_apc,max_delays_ns,4.65098
entiat_apc,multicycles,7
entiat_apc,period_ns,1
entiat_apc,power_mw,519.138
entiat_apc,setup_slack_ns,0.000226
entiat_apc,synth_cells,21983
entiat_apc,timed_endpoints,55951
entiat_apc,wire_length_um,2.43504e+06
