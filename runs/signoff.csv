name,figure,value
spb,bench_fct_grant_cycles,9
spb,bench_frame_cycles,66
spb,bench_los_detect_cycles,13
spb,bench_stress_bad_packets,0
spb,bench_stress_core_resets,21
spb,bench_stress_cycles,34027
spb,bench_stress_stops_min,21
spb,bench_stress_uncounted_cuts,0
spb,cell_area_um2,428554
spb,core_area_um2,5.59662e+06
spb,die_area_um2,5.69921e+06
spb,excepted_endpoints,1374
spb,exceptions,45
spb,hold_slack_ns,0.073105
spb,max_delays_ns,12.8
spb,period_ns,12.8
spb,power_mw,111.411
spb,setup_slack_ns,3.83987
spb,synth_cells,21889
spb,timed_endpoints,31877
spb,wire_length_um,1.99522e+06
spb_eco2,bench_fct_grant_cycles,9
spb_eco2,bench_frame_cycles,66
spb_eco2,bench_los_detect_cycles,13
spb_eco2,bench_stress_bad_packets,0
spb_eco2,bench_stress_core_resets,21
spb_eco2,bench_stress_cycles,33937
spb_eco2,bench_stress_stops_min,21
spb_eco2,bench_stress_uncounted_cuts,0
spb_eco2,cell_area_um2,397659
spb_eco2,core_area_um2,5.59662e+06
spb_eco2,die_area_um2,5.69921e+06
spb_eco2,excepted_endpoints,1336
spb_eco2,exceptions,43
spb_eco2,hold_slack_ns,0.10181
spb_eco2,max_delays_ns,12.8
spb_eco2,period_ns,12.8
spb_eco2,power_mw,109.21
spb_eco2,setup_slack_ns,2.40697
spb_eco2,synth_cells,20580
spb_eco2,timed_endpoints,30334
spb_eco2,wire_length_um,1.90692e+06
