name,figure,value
tou,bench_fence_control_b_wait_cycles,36
tou,bench_read_beats_per_cycle,1
tou,bench_release_latency_cycles,7
tou,bench_write_beats_per_cycle,1
tou,cell_area_um2,717736
tou,core_area_um2,3.99351e+06
tou,die_area_um2,4.08376e+06
tou,excepted_endpoints,15900
tou,exceptions,16
tou,hold_slack_ns,0.005424
tou,max_delays_ns,12.5
tou,period_ns,12.5
tou,power_mw,146.271
tou,setup_slack_ns,-0.683421
tou,synth_cells,47924
tou,timed_endpoints,55674
tou,wire_length_um,6.23963e+06
