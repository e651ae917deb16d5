name,figure,value
tile,bench_cycles_per_symbol,508
tile,bench_detect_latency_cycles,39
tile,bench_virus_end_ns,21400
tile,bench_virus_start_ns,3622
tile,cell_area_um2,6174.29
tile,core_area_um2,12170.7
tile,die_area_um2,12672
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.009514
tile,period_ns,0.8889
tile,power_mw,18.9229
tile,setup_slack_ns,0.010074
tile,synth_cells,43709
tile,timed_endpoints,23232
tile,wire_length_um,166270
tile_eco,bench_cycles_per_symbol,508
tile_eco,bench_detect_latency_cycles,39
tile_eco,bench_virus_end_ns,21400
tile_eco,bench_virus_start_ns,3622
tile_eco,cell_area_um2,6174.29
tile_eco,core_area_um2,12170.7
tile_eco,die_area_um2,12672
tile_eco,excepted_endpoints,0
tile_eco,exceptions,1
tile_eco,hold_slack_ns,0.004587
tile_eco,period_ns,0.8889
tile_eco,power_mw,18.9353
tile_eco,setup_slack_ns,0.010421
tile_eco,synth_cells,43709
tile_eco,timed_endpoints,23232
tile_eco,wire_length_um,166343
top,bench_cycles_per_symbol,508
top,bench_detect_latency_cycles,39
top,bench_virus_end_ns,21400
top,bench_virus_start_ns,3622
top,cell_area_um2,5003.94
top,core_area_um2,123577
top,die_area_um2,123600
top,excepted_endpoints,192
top,exceptions,13
top,hold_slack_ns,-0.005298
top,max_delays_ns,0.8889
top,period_ns,0.8889
top,power_mw,194.536
top,setup_slack_ns,-0.099702
top,synth_cells,27928
top,timed_endpoints,19048
top,wire_length_um,381424
