name,figure,value
caldera_lsu,bench_cycles,22180
caldera_lsu,bench_load_latency_max,7
caldera_lsu,bench_mbist_cycles,2564
caldera_lsu,bench_mbist_done_ns,2872
caldera_lsu,bench_mbist_start_ns,257
caldera_lsu,bench_quads_per_kcycle,1000
caldera_lsu,cell_area_um2,6752.89
caldera_lsu,core_area_um2,88669.8
caldera_lsu,die_area_um2,88783.8
caldera_lsu,excepted_endpoints,384
caldera_lsu,exceptions,13
caldera_lsu,hold_slack_ns,0.006918
caldera_lsu,max_delays_ns,11
caldera_lsu,period_ns,1
caldera_lsu,power_mw,245.422
caldera_lsu,setup_slack_ns,0.007446
caldera_lsu,synth_cells,22673
caldera_lsu,timed_endpoints,68627
caldera_lsu,wire_length_um,697634
lsu_bank,bench_cycles,22180
lsu_bank,bench_load_latency_max,7
lsu_bank,bench_mbist_cycles,2564
lsu_bank,bench_mbist_done_ns,2872
lsu_bank,bench_mbist_start_ns,257
lsu_bank,bench_quads_per_kcycle,1000
lsu_bank,cell_area_um2,3297.92
lsu_bank,core_area_um2,12617.3
lsu_bank,die_area_um2,15922.3
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,4
lsu_bank,hold_slack_ns,0.003652
lsu_bank,period_ns,1
lsu_bank,power_mw,56.8803
lsu_bank,setup_slack_ns,0.045241
lsu_bank,synth_cells,15570
lsu_bank,timed_endpoints,30346
lsu_bank,wire_length_um,255967
