name,figure,value
occ,bench_latency_cycles,16
occ,bench_subblock_cycles,8
occ,cell_area_um2,1.00933e+06
occ,core_area_um2,3.58207e+06
occ,die_area_um2,3.66624e+06
occ,excepted_endpoints,3427
occ,exceptions,7
occ,hold_slack_ns,0.036816
occ,max_delays_ns,46
occ,period_ns,7.518
occ,power_mw,60.3532
occ,setup_slack_ns,0.239677
occ,synth_cells,40603
occ,timed_endpoints,34581
occ,wire_length_um,5.86358e+06
occ_150,bench_latency_cycles,16
occ_150,bench_subblock_cycles,8
occ_150,cell_area_um2,998085
occ_150,core_area_um2,3.58207e+06
occ_150,die_area_um2,3.66624e+06
occ_150,excepted_endpoints,3431
occ_150,exceptions,7
occ_150,frames_per_second,144.69
occ_150,hold_slack_ns,0.031258
occ_150,max_delays_ns,46
occ_150,period_ns,6.666
occ_150,power_mw,69.0884
occ_150,setup_slack_ns,0.117623
occ_150,synth_cells,38905
occ_150,timed_endpoints,34913
occ_150,wire_length_um,5.38108e+06
occ_150_eco,bench_latency_cycles,16
occ_150_eco,bench_subblock_cycles,8
occ_150_eco,cell_area_um2,998085
occ_150_eco,core_area_um2,3.58207e+06
occ_150_eco,die_area_um2,3.66624e+06
occ_150_eco,eco_cells,50
occ_150_eco,excepted_endpoints,3431
occ_150_eco,exceptions,7
occ_150_eco,frames_per_second,144.69
occ_150_eco,hold_slack_ns,0.031263
occ_150_eco,max_delays_ns,46
occ_150_eco,period_ns,6.666
occ_150_eco,power_mw,69.0783
occ_150_eco,setup_slack_ns,0.117623
occ_150_eco,synth_cells,38905
occ_150_eco,timed_endpoints,34913
occ_150_eco,wire_length_um,5.37221e+06
occ_150_eco_fix,bench_latency_cycles,16
occ_150_eco_fix,bench_subblock_cycles,8
occ_150_eco_fix,cell_area_um2,999707
occ_150_eco_fix,core_area_um2,3.58207e+06
occ_150_eco_fix,die_area_um2,3.66624e+06
occ_150_eco_fix,eco_cells,141
occ_150_eco_fix,excepted_endpoints,3431
occ_150_eco_fix,exceptions,7
occ_150_eco_fix,frames_per_second,144.69
occ_150_eco_fix,hold_slack_ns,0.031263
occ_150_eco_fix,max_delays_ns,46
occ_150_eco_fix,period_ns,6.666
occ_150_eco_fix,power_mw,69.0856
occ_150_eco_fix,setup_slack_ns,0.037573
occ_150_eco_fix,synth_cells,38911
occ_150_eco_fix,timed_endpoints,34913
occ_150_eco_fix,wire_length_um,5.37944e+06
occ_150_eco_metal,bench_latency_cycles,16
occ_150_eco_metal,bench_subblock_cycles,8
occ_150_eco_metal,cell_area_um2,1.02024e+06
occ_150_eco_metal,core_area_um2,3.58207e+06
occ_150_eco_metal,die_area_um2,3.66624e+06
occ_150_eco_metal,eco_cells,0
occ_150_eco_metal,excepted_endpoints,3433
occ_150_eco_metal,exceptions,7
occ_150_eco_metal,frames_per_second,144.69
occ_150_eco_metal,hold_slack_ns,0.041997
occ_150_eco_metal,max_delays_ns,46
occ_150_eco_metal,period_ns,6.666
occ_150_eco_metal,power_mw,69.1208
occ_150_eco_metal,setup_slack_ns,0.032967
occ_150_eco_metal,synth_cells,38911
occ_150_eco_metal,timed_endpoints,34919
occ_150_eco_metal,wire_length_um,5.39528e+06
occ_150_eco_reload,bench_latency_cycles,16
occ_150_eco_reload,bench_subblock_cycles,8
occ_150_eco_reload,cell_area_um2,1.02024e+06
occ_150_eco_reload,core_area_um2,3.58207e+06
occ_150_eco_reload,die_area_um2,3.66624e+06
occ_150_eco_reload,eco_cells,0
occ_150_eco_reload,excepted_endpoints,3461
occ_150_eco_reload,exceptions,7
occ_150_eco_reload,frames_per_second,144.69
occ_150_eco_reload,hold_slack_ns,0.03724
occ_150_eco_reload,max_delays_ns,46
occ_150_eco_reload,period_ns,6.666
occ_150_eco_reload,power_mw,69.3294
occ_150_eco_reload,setup_slack_ns,0.040504
occ_150_eco_reload,synth_cells,38949
occ_150_eco_reload,timed_endpoints,35003
occ_150_eco_reload,wire_length_um,5.42181e+06
occ_150_eco_spare,bench_latency_cycles,16
occ_150_eco_spare,bench_subblock_cycles,8
occ_150_eco_spare,cell_area_um2,1.02024e+06
occ_150_eco_spare,core_area_um2,3.58207e+06
occ_150_eco_spare,die_area_um2,3.66624e+06
occ_150_eco_spare,eco_cells,1349
occ_150_eco_spare,excepted_endpoints,3431
occ_150_eco_spare,exceptions,7
occ_150_eco_spare,frames_per_second,144.69
occ_150_eco_spare,hold_slack_ns,0.041894
occ_150_eco_spare,max_delays_ns,46
occ_150_eco_spare,period_ns,6.666
occ_150_eco_spare,power_mw,69.1014
occ_150_eco_spare,setup_slack_ns,0.032994
occ_150_eco_spare,synth_cells,38911
occ_150_eco_spare,timed_endpoints,34913
occ_150_eco_spare,wire_length_um,5.39473e+06
occ_150_fix,bench_latency_cycles,16
occ_150_fix,bench_subblock_cycles,8
occ_150_fix,cell_area_um2,999707
occ_150_fix,core_area_um2,3.58207e+06
occ_150_fix,die_area_um2,3.66624e+06
occ_150_fix,eco_cells,141
occ_150_fix,excepted_endpoints,3431
occ_150_fix,exceptions,7
occ_150_fix,frames_per_second,144.69
occ_150_fix,hold_slack_ns,0.031258
occ_150_fix,max_delays_ns,46
occ_150_fix,period_ns,6.666
occ_150_fix,power_mw,69.095
occ_150_fix,setup_slack_ns,0.025867
occ_150_fix,synth_cells,38911
occ_150_fix,timed_endpoints,34913
occ_150_fix,wire_length_um,5.38836e+06
occ_150_reload,bench_latency_cycles,16
occ_150_reload,bench_subblock_cycles,8
occ_150_reload,cell_area_um2,1.02024e+06
occ_150_reload,core_area_um2,3.58207e+06
occ_150_reload,die_area_um2,3.66624e+06
occ_150_reload,eco_cells,0
occ_150_reload,excepted_endpoints,3461
occ_150_reload,exceptions,7
occ_150_reload,frames_per_second,144.69
occ_150_reload,hold_slack_ns,0.036053
occ_150_reload,max_delays_ns,46
occ_150_reload,period_ns,6.666
occ_150_reload,power_mw,69.3328
occ_150_reload,setup_slack_ns,0.02975
occ_150_reload,synth_cells,38949
occ_150_reload,timed_endpoints,35003
occ_150_reload,wire_length_um,5.42931e+06
occ_150_spare,bench_latency_cycles,16
occ_150_spare,bench_subblock_cycles,8
occ_150_spare,cell_area_um2,1.02024e+06
occ_150_spare,core_area_um2,3.58207e+06
occ_150_spare,die_area_um2,3.66624e+06
occ_150_spare,eco_cells,1349
occ_150_spare,excepted_endpoints,3431
occ_150_spare,exceptions,7
occ_150_spare,frames_per_second,144.69
occ_150_spare,hold_slack_ns,0.041819
occ_150_spare,max_delays_ns,46
occ_150_spare,period_ns,6.666
occ_150_spare,power_mw,69.111
occ_150_spare,setup_slack_ns,0.024063
occ_150_spare,synth_cells,38911
occ_150_spare,timed_endpoints,34913
occ_150_spare,wire_length_um,5.4035e+06
occ_eco,bench_latency_cycles,16
occ_eco,bench_subblock_cycles,8
occ_eco,cell_area_um2,1.00936e+06
occ_eco,core_area_um2,3.58207e+06
occ_eco,die_area_um2,3.66624e+06
occ_eco,eco_cells,51
occ_eco,excepted_endpoints,3427
occ_eco,exceptions,7
occ_eco,hold_slack_ns,0.036816
occ_eco,max_delays_ns,46
occ_eco,period_ns,7.518
occ_eco,power_mw,60.348
occ_eco,setup_slack_ns,0.057856
occ_eco,synth_cells,40603
occ_eco,timed_endpoints,34581
occ_eco,wire_length_um,5.85492e+06
occ_eco_fix,bench_latency_cycles,16
occ_eco_fix,bench_subblock_cycles,8
occ_eco_fix,cell_area_um2,1.01099e+06
occ_eco_fix,core_area_um2,3.58207e+06
occ_eco_fix,die_area_um2,3.66624e+06
occ_eco_fix,eco_cells,141
occ_eco_fix,excepted_endpoints,3427
occ_eco_fix,exceptions,7
occ_eco_fix,hold_slack_ns,0.036816
occ_eco_fix,max_delays_ns,46
occ_eco_fix,period_ns,7.518
occ_eco_fix,power_mw,60.3525
occ_eco_fix,setup_slack_ns,0.058025
occ_eco_fix,synth_cells,40425
occ_eco_fix,timed_endpoints,34581
occ_eco_fix,wire_length_um,5.86166e+06
occ_eco_reload,bench_latency_cycles,16
occ_eco_reload,bench_subblock_cycles,8
occ_eco_reload,cell_area_um2,1.03169e+06
occ_eco_reload,core_area_um2,3.58207e+06
occ_eco_reload,die_area_um2,3.66624e+06
occ_eco_reload,eco_cells,0
occ_eco_reload,excepted_endpoints,3457
occ_eco_reload,exceptions,7
occ_eco_reload,hold_slack_ns,0.014625
occ_eco_reload,max_delays_ns,46
occ_eco_reload,period_ns,7.518
occ_eco_reload,power_mw,60.5598
occ_eco_reload,setup_slack_ns,0.076215
occ_eco_reload,synth_cells,40934
occ_eco_reload,timed_endpoints,34671
occ_eco_reload,wire_length_um,5.90271e+06
occ_eco_spare,bench_latency_cycles,16
occ_eco_spare,bench_subblock_cycles,8
occ_eco_spare,cell_area_um2,1.03169e+06
occ_eco_spare,core_area_um2,3.58207e+06
occ_eco_spare,die_area_um2,3.66624e+06
occ_eco_spare,eco_cells,1349
occ_eco_spare,excepted_endpoints,3427
occ_eco_spare,exceptions,7
occ_eco_spare,hold_slack_ns,0.014675
occ_eco_spare,max_delays_ns,46
occ_eco_spare,period_ns,7.518
occ_eco_spare,power_mw,60.3678
occ_eco_spare,setup_slack_ns,0.077963
occ_eco_spare,synth_cells,40425
occ_eco_spare,timed_endpoints,34581
occ_eco_spare,wire_length_um,5.87769e+06
occ_fix,bench_latency_cycles,16
occ_fix,bench_subblock_cycles,8
occ_fix,cell_area_um2,1.01096e+06
occ_fix,core_area_um2,3.58207e+06
occ_fix,die_area_um2,3.66624e+06
occ_fix,eco_cells,141
occ_fix,excepted_endpoints,3427
occ_fix,exceptions,7
occ_fix,hold_slack_ns,0.036816
occ_fix,max_delays_ns,46
occ_fix,period_ns,7.518
occ_fix,power_mw,60.3581
occ_fix,setup_slack_ns,0.239645
occ_fix,synth_cells,40425
occ_fix,timed_endpoints,34581
occ_fix,wire_length_um,5.87029e+06
occ_reload,bench_latency_cycles,16
occ_reload,bench_subblock_cycles,8
occ_reload,cell_area_um2,1.03158e+06
occ_reload,core_area_um2,3.58207e+06
occ_reload,die_area_um2,3.66624e+06
occ_reload,eco_cells,0
occ_reload,excepted_endpoints,3457
occ_reload,exceptions,7
occ_reload,hold_slack_ns,0.015122
occ_reload,max_delays_ns,46
occ_reload,period_ns,7.518
occ_reload,power_mw,60.5701
occ_reload,setup_slack_ns,0.254814
occ_reload,synth_cells,40934
occ_reload,timed_endpoints,34671
occ_reload,wire_length_um,5.91094e+06
occ_spare,bench_latency_cycles,16
occ_spare,bench_subblock_cycles,8
occ_spare,cell_area_um2,1.03158e+06
occ_spare,core_area_um2,3.58207e+06
occ_spare,die_area_um2,3.66624e+06
occ_spare,eco_cells,1349
occ_spare,excepted_endpoints,3427
occ_spare,exceptions,7
occ_spare,hold_slack_ns,0.015151
occ_spare,max_delays_ns,46
occ_spare,period_ns,7.518
occ_spare,power_mw,60.3748
occ_spare,setup_slack_ns,0.249786
occ_spare,synth_cells,40425
occ_spare,timed_endpoints,34581
occ_spare,wire_length_um,5.88612e+06
