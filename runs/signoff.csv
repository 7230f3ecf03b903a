name,figure,value
mdet_tile,bench_cycles,9758
mdet_tile,bench_cycles_per_pair,8
mdet_tile,bench_steady_end_ns,6615.6
mdet_tile,bench_steady_start_ns,1287.6
mdet_tile,cell_area_um2,3300.33
mdet_tile,core_area_um2,4607.4
mdet_tile,die_area_um2,4905.76
mdet_tile,excepted_endpoints,0
mdet_tile,exceptions,2
mdet_tile,hold_slack_ns,0.009523
mdet_tile,period_ns,0.74074
mdet_tile,power_mw,12.3271
mdet_tile,setup_slack_ns,0.01957
mdet_tile,synth_cells,20187
mdet_tile,timed_endpoints,15222
mdet_tile,wire_length_um,85968
mdet_top,bench_cycles,9758
mdet_top,bench_cycles_per_pair,8
mdet_top,bench_steady_end_ns,6615.6
mdet_top,bench_steady_start_ns,1287.6
mdet_top,cell_area_um2,8678.45
mdet_top,core_area_um2,170733
mdet_top,die_area_um2,172534
mdet_top,excepted_endpoints,16
mdet_top,exceptions,10
mdet_top,hold_slack_ns,0.007996
mdet_top,max_delays_ns,15.7407
mdet_top,period_ns,0.74074
mdet_top,power_mw,277.045
mdet_top,setup_slack_ns,0.010626
mdet_top,synth_cells,43071
mdet_top,timed_endpoints,51826
mdet_top,wire_length_um,928559
