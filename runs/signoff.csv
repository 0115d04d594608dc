name,figure,value
vanikoro_bin,bench_batch_cycles,2325
vanikoro_bin,cell_area_um2,8089.35
vanikoro_bin,core_area_um2,27485.5
vanikoro_bin,die_area_um2,30450
vanikoro_bin,excepted_endpoints,8963
vanikoro_bin,exceptions,19
vanikoro_bin,hold_slack_ns,0.008583
vanikoro_bin,max_delays_ns,1.111
vanikoro_bin,period_ns,1.111
vanikoro_bin,power_mw,41.4889
vanikoro_bin,setup_slack_ns,0.026243
vanikoro_bin,synth_cells,56699
vanikoro_bin,timed_endpoints,28329
vanikoro_bin,wire_length_um,482360
