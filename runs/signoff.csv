name,figure,value
acq_engine,bench_bin_cycles,13565
acq_engine,bench_virus_from_ns,1.26317e+06
acq_engine,bench_virus_to_ns,2.99534e+06
acq_engine,cell_area_um2,854140
acq_engine,core_area_um2,4.94467e+06
acq_engine,die_area_um2,5.06898e+06
acq_engine,die_aspect,3.99489
acq_engine,excepted_endpoints,3634
acq_engine,exceptions,17
acq_engine,hold_slack_ns,0.07088
acq_engine,max_delays_ns,119.601
acq_engine,period_ns,8.566
acq_engine,power_mw,80.6096
acq_engine,setup_slack_ns,1.16914
acq_engine,synth_cells,40623
acq_engine,timed_endpoints,36847
acq_engine,wire_length_um,3.72172e+06
acq_engine_eco,bench_bin_cycles,13565
acq_engine_eco,bench_virus_from_ns,1.26317e+06
acq_engine_eco,bench_virus_to_ns,2.99534e+06
acq_engine_eco,cell_area_um2,854140
acq_engine_eco,core_area_um2,4.94467e+06
acq_engine_eco,die_area_um2,5.06898e+06
acq_engine_eco,die_aspect,3.99489
acq_engine_eco,excepted_endpoints,3634
acq_engine_eco,exceptions,17
acq_engine_eco,hold_slack_ns,0.037245
acq_engine_eco,max_delays_ns,119.601
acq_engine_eco,period_ns,8.566
acq_engine_eco,power_mw,80.9098
acq_engine_eco,setup_slack_ns,1.1379
acq_engine_eco,synth_cells,40623
acq_engine_eco,timed_endpoints,36847
acq_engine_eco,wire_length_um,3.72693e+06
