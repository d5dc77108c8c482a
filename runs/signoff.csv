name,figure,value
mctnr,bench_capacity_tile_cycles,64
mctnr,bench_tile_cycles,128
mctnr,cell_area_um2,14438.3
mctnr,core_area_um2,48570.6
mctnr,die_area_um2,50520.4
mctnr,excepted_endpoints,588
mctnr,exceptions,11
mctnr,hold_slack_ns,0.006724
mctnr,max_delays_ns,3
mctnr,period_ns,1
mctnr,power_mw,81.7614
mctnr,setup_slack_ns,0.07882
mctnr,synth_cells,68073
mctnr,timed_endpoints,92897
mctnr,wire_length_um,635508
mctnr-eco,bench_capacity_tile_cycles,64
mctnr-eco,bench_tile_cycles,128
mctnr-eco,cell_area_um2,14473.8
mctnr-eco,core_area_um2,48570.6
mctnr-eco,die_area_um2,50520.4
mctnr-eco,excepted_endpoints,588
mctnr-eco,exceptions,11
mctnr-eco,hold_slack_ns,0.006724
mctnr-eco,max_delays_ns,3
mctnr-eco,period_ns,1
mctnr-eco,power_mw,81.8378
mctnr-eco,setup_slack_ns,0.07882
mctnr-eco,synth_cells,69995
mctnr-eco,timed_endpoints,93033
mctnr-eco,wire_length_um,645014
