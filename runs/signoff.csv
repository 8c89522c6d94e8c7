name,figure,value
acq_engine,bench_bin_cycles,13565
acq_engine,bench_virus_from_ns,1.26317e+06
acq_engine,bench_virus_to_ns,2.99534e+06
acq_engine,cell_area_um2,860759
acq_engine,core_area_um2,4.96657e+06
acq_engine,die_area_um2,5.09052e+06
acq_engine,excepted_endpoints,3634
acq_engine,exceptions,17
acq_engine,hold_slack_ns,0.123023
acq_engine,max_delays_ns,119.601
acq_engine,period_ns,8.566
acq_engine,power_mw,79.1675
acq_engine,setup_slack_ns,0.875976
acq_engine,synth_cells,40623
acq_engine,timed_endpoints,36847
acq_engine,wire_length_um,3.76506e+06
