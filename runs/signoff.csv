name,figure,value
acq_engine,bench_bin_cycles,13565
acq_engine,bench_virus_from_ns,1.26317e+06
acq_engine,bench_virus_to_ns,2.99534e+06
acq_engine,cell_area_um2,898687
acq_engine,core_area_um2,4.94467e+06
acq_engine,die_area_um2,5.06898e+06
acq_engine,die_aspect,3.99489
acq_engine,excepted_endpoints,7252
acq_engine,exceptions,28
acq_engine,hold_slack_ns,0.079775
acq_engine,max_delays_ns,119.601
acq_engine,period_ns,8.566
acq_engine,power_mw,80.8398
acq_engine,setup_slack_ns,0.974933
acq_engine,synth_cells,40623
acq_engine,timed_endpoints,55485
acq_engine,wire_length_um,3.77345e+06
acq_engine_eco,bench_bin_cycles,13565
acq_engine_eco,bench_virus_from_ns,1.26317e+06
acq_engine_eco,bench_virus_to_ns,2.99534e+06
acq_engine_eco,cell_area_um2,898687
acq_engine_eco,core_area_um2,4.94467e+06
acq_engine_eco,die_area_um2,5.06898e+06
acq_engine_eco,die_aspect,3.99489
acq_engine_eco,excepted_endpoints,7252
acq_engine_eco,exceptions,28
acq_engine_eco,hold_slack_ns,0.075172
acq_engine_eco,max_delays_ns,119.601
acq_engine_eco,period_ns,8.566
acq_engine_eco,power_mw,81.068
acq_engine_eco,setup_slack_ns,0.887616
acq_engine_eco,synth_cells,40623
acq_engine_eco,timed_endpoints,55485
acq_engine_eco,wire_length_um,3.77595e+06
acq_engine_rev_b,bench_bin_cycles,13565
acq_engine_rev_b,bench_virus_from_ns,1.26317e+06
acq_engine_rev_b,bench_virus_to_ns,2.99534e+06
acq_engine_rev_b,cell_area_um2,898687
acq_engine_rev_b,core_area_um2,4.94467e+06
acq_engine_rev_b,die_area_um2,5.06898e+06
acq_engine_rev_b,die_aspect,3.99489
acq_engine_rev_b,excepted_endpoints,7256
acq_engine_rev_b,exceptions,28
acq_engine_rev_b,hold_slack_ns,0.075169
acq_engine_rev_b,max_delays_ns,119.601
acq_engine_rev_b,period_ns,8.566
acq_engine_rev_b,power_mw,81.0829
acq_engine_rev_b,setup_slack_ns,0.510789
acq_engine_rev_b,synth_cells,40571
acq_engine_rev_b,timed_endpoints,55494
acq_engine_rev_b,wire_length_um,3.78018e+06
