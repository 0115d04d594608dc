name,figure,value
vanikoro_bin,bench_batch_cycles,2325
vanikoro_bin,cell_area_um2,8654.67
vanikoro_bin,core_area_um2,27485.5
vanikoro_bin,die_area_um2,30450
vanikoro_bin,excepted_endpoints,8963
vanikoro_bin,exceptions,19
vanikoro_bin,hold_slack_ns,0.008166
vanikoro_bin,max_delays_ns,1.111
vanikoro_bin,period_ns,1.111
vanikoro_bin,power_mw,41.9423
vanikoro_bin,setup_slack_ns,0.010113
vanikoro_bin,synth_cells,57270
vanikoro_bin,timed_endpoints,28393
vanikoro_bin,wire_length_um,484644
