name,figure,value
acq_engine,bench_bin_cycles,13565
acq_engine,bench_virus_from_ns,1.26317e+06
acq_engine,bench_virus_to_ns,2.99534e+06
acq_engine,cell_area_um2,899701
acq_engine,core_area_um2,4.94467e+06
acq_engine,die_area_um2,5.06898e+06
acq_engine,die_aspect,3.99489
acq_engine,excepted_endpoints,7256
acq_engine,exceptions,28
acq_engine,hold_slack_ns,0.067419
acq_engine,max_delays_ns,127.23
acq_engine,period_ns,8.566
acq_engine,power_mw,82.1492
acq_engine,setup_slack_ns,1.03045
acq_engine,synth_cells,40535
acq_engine,timed_endpoints,54774
acq_engine,wire_length_um,3.76997e+06
acq_engine_eco,bench_bin_cycles,13565
acq_engine_eco,bench_virus_from_ns,1.26317e+06
acq_engine_eco,bench_virus_to_ns,2.99534e+06
acq_engine_eco,cell_area_um2,899701
acq_engine_eco,core_area_um2,4.94467e+06
acq_engine_eco,die_area_um2,5.06898e+06
acq_engine_eco,die_aspect,3.99489
acq_engine_eco,excepted_endpoints,7256
acq_engine_eco,exceptions,28
acq_engine_eco,hold_slack_ns,0.070508
acq_engine_eco,max_delays_ns,127.23
acq_engine_eco,period_ns,8.566
acq_engine_eco,power_mw,82.454
acq_engine_eco,setup_slack_ns,0.982652
acq_engine_eco,synth_cells,40535
acq_engine_eco,timed_endpoints,54774
acq_engine_eco,wire_length_um,3.77277e+06
acq_engine_fast,bench_bin_cycles,13565
acq_engine_fast,bench_virus_from_ns,1.23438e+06
acq_engine_fast,bench_virus_to_ns,2.94114e+06
acq_engine_fast,cell_area_um2,899701
acq_engine_fast,core_area_um2,4.94467e+06
acq_engine_fast,die_area_um2,5.06898e+06
acq_engine_fast,die_aspect,3.99489
acq_engine_fast,excepted_endpoints,7256
acq_engine_fast,exceptions,28
acq_engine_fast,hold_slack_ns,0.070508
acq_engine_fast,max_delays_ns,118.664
acq_engine_fast,period_ns,7.629
acq_engine_fast,power_mw,83.8633
acq_engine_fast,setup_slack_ns,0.293284
acq_engine_fast,synth_cells,40535
acq_engine_fast,timed_endpoints,54774
acq_engine_fast,wire_length_um,3.77277e+06
