name,figure,value
mdet_tile,bench_cycles,9758
mdet_tile,bench_cycles_per_pair,8
mdet_tile,bench_steady_end_ns,6615.6
mdet_tile,bench_steady_start_ns,1287.6
mdet_tile,cell_area_um2,3253.06
mdet_tile,core_area_um2,4607.4
mdet_tile,die_area_um2,4905.76
mdet_tile,excepted_endpoints,0
mdet_tile,exceptions,2
mdet_tile,hold_slack_ns,0.0096
mdet_tile,period_ns,0.74074
mdet_tile,power_mw,12.1308
mdet_tile,setup_slack_ns,0.014522
mdet_tile,synth_cells,20187
mdet_tile,timed_endpoints,15222
mdet_tile,wire_length_um,87006.2
mdet_top,bench_cycles,9758
mdet_top,bench_cycles_per_pair,8
mdet_top,bench_steady_end_ns,6615.6
mdet_top,bench_steady_start_ns,1287.6
mdet_top,cell_area_um2,8698.15
mdet_top,core_area_um2,170733
mdet_top,die_area_um2,172534
mdet_top,excepted_endpoints,16
mdet_top,exceptions,10
mdet_top,hold_slack_ns,0.010597
mdet_top,max_delays_ns,15.7407
mdet_top,period_ns,0.74074
mdet_top,power_mw,278.796
mdet_top,setup_slack_ns,0.003912
mdet_top,synth_cells,43071
mdet_top,timed_endpoints,51826
mdet_top,wire_length_um,917812
