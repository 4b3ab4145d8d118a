name,figure,value
ppmrx,bench_cycles,44387
ppmrx,bench_full_end_ns,433953
ppmrx,bench_full_start_ns,114158
ppmrx,bench_idle_end_ns,565946
ppmrx,bench_idle_start_ns,544186
ppmrx,bench_iteration_cycles,1364
ppmrx,bench_iterations,6
ppmrx,cell_area_um2,1.37546e+06
ppmrx,core_area_um2,5.64168e+06
ppmrx,die_area_um2,5.74467e+06
ppmrx,excepted_endpoints,3808
ppmrx,exceptions,9
ppmrx,hold_slack_ns,0.05632
ppmrx,max_delays_ns,12.8
ppmrx,period_ns,12.8
ppmrx,power_mw,197.016
ppmrx,setup_slack_ns,0.141956
ppmrx,synth_cells,146094
ppmrx,timed_endpoints,106656
ppmrx,wire_length_um,5.57086e+06
