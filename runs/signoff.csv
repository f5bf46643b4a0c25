name,figure,value
caldera_lsu,bench_cycles,22180
caldera_lsu,bench_load_latency_max,7
caldera_lsu,bench_mbist_cycles,2564
caldera_lsu,bench_mbist_done_ns,2922
caldera_lsu,bench_mbist_start_ns,257
caldera_lsu,bench_pixel2_load_latency_max,7
caldera_lsu,bench_pixel2_req_stops,2
caldera_lsu,bench_pixel3_load_latency_max,7
caldera_lsu,bench_pixel3_req_stops,3
caldera_lsu,bench_quads_per_kcycle,1000
caldera_lsu,bench_wake2_load_latency_max,7
caldera_lsu,bench_wake2_req_stops,2
caldera_lsu,bench_wake3_load_latency_max,7
caldera_lsu,bench_wake3_req_stops,3
caldera_lsu,bench_wake4_load_latency_max,7
caldera_lsu,bench_wake4_req_stops,4
caldera_lsu,cell_area_um2,6174.03
caldera_lsu,core_area_um2,88669.8
caldera_lsu,die_area_um2,88783.8
caldera_lsu,excepted_endpoints,384
caldera_lsu,exceptions,13
caldera_lsu,hold_slack_ns,0.00764
caldera_lsu,max_delays_ns,11
caldera_lsu,period_ns,1
caldera_lsu,power_mw,184.619
caldera_lsu,setup_slack_ns,0.063302
caldera_lsu,synth_cells,22739
caldera_lsu,timed_endpoints,68351
caldera_lsu,wire_length_um,713383
caldera_lsu_1100,bench_cycles,22180
caldera_lsu_1100,bench_load_latency_max,7
caldera_lsu_1100,bench_mbist_cycles,2564
caldera_lsu_1100,bench_mbist_done_ns,2922
caldera_lsu_1100,bench_mbist_start_ns,257
caldera_lsu_1100,bench_pixel2_load_latency_max,7
caldera_lsu_1100,bench_pixel2_req_stops,2
caldera_lsu_1100,bench_pixel3_load_latency_max,7
caldera_lsu_1100,bench_pixel3_req_stops,3
caldera_lsu_1100,bench_quads_per_kcycle,1000
caldera_lsu_1100,bench_wake2_load_latency_max,7
caldera_lsu_1100,bench_wake2_req_stops,2
caldera_lsu_1100,bench_wake3_load_latency_max,7
caldera_lsu_1100,bench_wake3_req_stops,3
caldera_lsu_1100,bench_wake4_load_latency_max,7
caldera_lsu_1100,bench_wake4_req_stops,4
caldera_lsu_1100,cell_area_um2,6174.03
caldera_lsu_1100,core_area_um2,88669.8
caldera_lsu_1100,die_area_um2,88783.8
caldera_lsu_1100,excepted_endpoints,384
caldera_lsu_1100,exceptions,13
caldera_lsu_1100,hold_slack_ns,0.00764
caldera_lsu_1100,max_delays_ns,10.909
caldera_lsu_1100,period_ns,0.909
caldera_lsu_1100,power_mw,202.402
caldera_lsu_1100,setup_slack_ns,0.031252
caldera_lsu_1100,synth_cells,22739
caldera_lsu_1100,timed_endpoints,68351
caldera_lsu_1100,wire_length_um,713383
lsu_bank,bench_cycles,22180
lsu_bank,bench_load_latency_max,7
lsu_bank,bench_mbist_cycles,2564
lsu_bank,bench_mbist_done_ns,2922
lsu_bank,bench_mbist_start_ns,257
lsu_bank,bench_pixel2_load_latency_max,7
lsu_bank,bench_pixel2_req_stops,2
lsu_bank,bench_pixel3_load_latency_max,7
lsu_bank,bench_pixel3_req_stops,3
lsu_bank,bench_quads_per_kcycle,1000
lsu_bank,bench_wake2_load_latency_max,7
lsu_bank,bench_wake2_req_stops,2
lsu_bank,bench_wake3_load_latency_max,7
lsu_bank,bench_wake3_req_stops,3
lsu_bank,bench_wake4_load_latency_max,7
lsu_bank,bench_wake4_req_stops,4
lsu_bank,cell_area_um2,3336.78
lsu_bank,core_area_um2,12617.3
lsu_bank,die_area_um2,15922.3
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,4
lsu_bank,hold_slack_ns,0.005451
lsu_bank,period_ns,1
lsu_bank,power_mw,42.0628
lsu_bank,setup_slack_ns,0.022171
lsu_bank,synth_cells,15347
lsu_bank,timed_endpoints,30445
lsu_bank,wire_length_um,259681
lsu_bank_1100,bench_cycles,22180
lsu_bank_1100,bench_load_latency_max,7
lsu_bank_1100,bench_mbist_cycles,2564
lsu_bank_1100,bench_mbist_done_ns,2922
lsu_bank_1100,bench_mbist_start_ns,257
lsu_bank_1100,bench_pixel2_load_latency_max,7
lsu_bank_1100,bench_pixel2_req_stops,2
lsu_bank_1100,bench_pixel3_load_latency_max,7
lsu_bank_1100,bench_pixel3_req_stops,3
lsu_bank_1100,bench_quads_per_kcycle,1000
lsu_bank_1100,bench_wake2_load_latency_max,7
lsu_bank_1100,bench_wake2_req_stops,2
lsu_bank_1100,bench_wake3_load_latency_max,7
lsu_bank_1100,bench_wake3_req_stops,3
lsu_bank_1100,bench_wake4_load_latency_max,7
lsu_bank_1100,bench_wake4_req_stops,4
lsu_bank_1100,cell_area_um2,3336.78
lsu_bank_1100,core_area_um2,12617.3
lsu_bank_1100,die_area_um2,15922.3
lsu_bank_1100,excepted_endpoints,0
lsu_bank_1100,exceptions,4
lsu_bank_1100,hold_slack_ns,0.005451
lsu_bank_1100,period_ns,0.909
lsu_bank_1100,power_mw,46.1133
lsu_bank_1100,setup_slack_ns,0.022171
lsu_bank_1100,synth_cells,15347
lsu_bank_1100,timed_endpoints,30445
lsu_bank_1100,wire_length_um,259681
