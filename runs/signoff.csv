name,figure,value
mctnr,bench_capacity_tile_cycles,64
mctnr,bench_tile_cycles,128
mctnr,cell_area_um2,14721.8
mctnr,core_area_um2,48570.6
mctnr,die_area_um2,50520.4
mctnr,excepted_endpoints,596
mctnr,exceptions,11
mctnr,hold_slack_ns,0.004932
mctnr,max_delays_ns,3
mctnr,period_ns,1
mctnr,power_mw,81.8624
mctnr,setup_slack_ns,0.078595
mctnr,synth_cells,72853
mctnr,timed_endpoints,94271
mctnr,wire_length_um,612363
mctnr-eco,bench_capacity_tile_cycles,64
mctnr-eco,bench_tile_cycles,128
mctnr-eco,cell_area_um2,14425.6
mctnr-eco,core_area_um2,48570.6
mctnr-eco,die_area_um2,50520.4
mctnr-eco,excepted_endpoints,596
mctnr-eco,exceptions,11
mctnr-eco,hold_slack_ns,0.004142
mctnr-eco,max_delays_ns,3
mctnr-eco,period_ns,1
mctnr-eco,power_mw,81.3249
mctnr-eco,setup_slack_ns,0.082709
mctnr-eco,synth_cells,70033
mctnr-eco,timed_endpoints,92837
mctnr-eco,wire_length_um,599593
