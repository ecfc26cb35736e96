name,figure,value
cnb,bench_iteration_cycles,5152
cnb,bench_lanes,4
cnb,bench_projection_cycles,143
cnb,cell_area_um2,11369.4
cnb,core_area_um2,39956.9
cnb,die_area_um2,40832.2
cnb,excepted_endpoints,492
cnb,exceptions,12
cnb,hold_slack_ns,0.010085
cnb,iteration_cycles_at_4_lanes,5152
cnb,max_delays_ns,10.941
cnb,period_ns,0.941
cnb,power_mw,78.1392
cnb,projection_cycles_at_4_lanes,143
cnb,setup_slack_ns,0.024873
cnb,synth_cells,85576
cnb,timed_endpoints,33596
cnb,wire_length_um,452969
