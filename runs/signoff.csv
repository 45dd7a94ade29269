name,figure,value
tou,bench_fence_control_b_wait_cycles,32
tou,bench_read_beats_per_cycle,1
tou,bench_release_latency_cycles,7
tou,bench_write_beats_per_cycle,1
tou,cell_area_um2,826584
tou,core_area_um2,3.99351e+06
tou,die_area_um2,4.08376e+06
tou,excepted_endpoints,15950
tou,exceptions,16
tou,hold_slack_ns,-0.049268
tou,max_delays_ns,12.5
tou,period_ns,12.5
tou,power_mw,153.623
tou,setup_slack_ns,-1.26288
tou,synth_cells,47805
tou,timed_endpoints,56006
tou,wire_length_um,6.67792e+06
