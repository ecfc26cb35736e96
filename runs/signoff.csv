name,figure,value
cnb,bench_iteration_cycles,5152
cnb,bench_lanes,4
cnb,bench_projection_cycles,143
cnb,cell_area_um2,9124.57
cnb,core_area_um2,35917
cnb,die_area_um2,36746.8
cnb,excepted_endpoints,492
cnb,exceptions,12
cnb,hold_slack_ns,0.009674
cnb,iteration_cycles_at_4_lanes,5152
cnb,max_delays_ns,10.941
cnb,period_ns,0.941
cnb,power_mw,66.3768
cnb,projection_cycles_at_4_lanes,143
cnb,setup_slack_ns,0.011132
cnb,synth_cells,67840
cnb,timed_endpoints,26624
cnb,wire_length_um,401764
