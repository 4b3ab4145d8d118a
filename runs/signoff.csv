name,figure,value
ppmrx,bench_cycles,44387
ppmrx,bench_full_end_ns,433953
ppmrx,bench_full_start_ns,114158
ppmrx,bench_idle_end_ns,565946
ppmrx,bench_idle_start_ns,544186
ppmrx,bench_iteration_cycles,1364
ppmrx,bench_iterations,6
ppmrx,cell_area_um2,1.40131e+06
ppmrx,core_area_um2,5.64168e+06
ppmrx,die_area_um2,5.74467e+06
ppmrx,excepted_endpoints,3862
ppmrx,exceptions,9
ppmrx,hold_slack_ns,0.050682
ppmrx,max_delays_ns,12.8
ppmrx,period_ns,12.8
ppmrx,power_mw,196.532
ppmrx,setup_slack_ns,-0.043547
ppmrx,synth_cells,147850
ppmrx,timed_endpoints,107383
ppmrx,wire_length_um,5.77929e+06
