name,figure,value
occ,bench_latency_cycles,16
occ,bench_subblock_cycles,8
occ,cell_area_um2,1.01954e+06
occ,core_area_um2,3.58207e+06
occ,die_area_um2,3.66624e+06
occ,excepted_endpoints,3431
occ,exceptions,7
occ,hold_slack_ns,0.020234
occ,max_delays_ns,46
occ,period_ns,7.518
occ,power_mw,63.0173
occ,setup_slack_ns,-0.763318
occ,synth_cells,40603
occ,timed_endpoints,34583
occ,wire_length_um,5.89222e+06
