name,figure,value
tou,bench_read_beats_per_cycle,1
tou,bench_release_latency_cycles,6
tou,bench_write_beats_per_cycle,1
tou,cell_area_um2,705977
tou,core_area_um2,3.99351e+06
tou,die_area_um2,4.08376e+06
tou,excepted_endpoints,14894
tou,exceptions,16
tou,hold_slack_ns,0.117087
tou,max_delays_ns,12.5
tou,period_ns,12.5
tou,power_mw,134.184
tou,setup_slack_ns,-1.93854
tou,synth_cells,45376
tou,timed_endpoints,52506
tou,wire_length_um,5.8242e+06
