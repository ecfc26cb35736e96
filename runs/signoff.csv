name,figure,value
cnb,bench_iteration_cycles,6887
cnb,bench_lanes,3
cnb,bench_projection_cycles,192
cnb,cell_area_um2,8769.4
cnb,core_area_um2,34742.6
cnb,die_area_um2,35559.8
cnb,excepted_endpoints,492
cnb,exceptions,12
cnb,hold_slack_ns,0.008366
cnb,iteration_cycles_at_4_lanes,5165.25
cnb,max_delays_ns,10.941
cnb,period_ns,0.941
cnb,power_mw,65.7451
cnb,projection_cycles_at_4_lanes,144
cnb,setup_slack_ns,0.015154
cnb,synth_cells,63328
cnb,timed_endpoints,28064
cnb,wire_length_um,398089
