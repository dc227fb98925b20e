name,figure,value
apc_lane,bench_pulse_cycles,243702
apc_lane,cell_area_um2,12702.9
apc_lane,core_area_um2,30028.5
apc_lane,die_area_um2,30787.4
apc_lane,excepted_endpoints,0
apc_lane,exceptions,6
apc_lane,hold_slack_ns,0.014005
apc_lane,period_ns,1
apc_lane,power_mw,59.3303
apc_lane,setup_slack_ns,0.02358
apc_lane,synth_cells,70488
apc_lane,timed_endpoints,93865
apc_lane,wire_length_um,633014
entiat_apc,bench_pulse_cycles,243702
entiat_apc,cell_area_um2,8509.11
entiat_apc,core_area_um2,373994
entiat_apc,die_area_um2,376802
entiat_apc,excepted_endpoints,2260
entiat_apc,exceptions,16
entiat_apc,hold_slack_ns,0.013943
entiat_apc,max_delays_ns,4.61695
entiat_apc,multicycles,7
entiat_apc,period_ns,1
entiat_apc,power_mw,518.469
entiat_apc,setup_slack_ns,0.039773
entiat_apc,synth_cells,21950
entiat_apc,timed_endpoints,54611
entiat_apc,wire_length_um,2.49417e+06
