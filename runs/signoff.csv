name,figure,value
acq,bench_capture_cycles,105976
acq,bench_cycles,485292
acq,bench_pair_cycles,13399
acq,bench_prn_cycles,189658
acq,cell_area_um2,747070
acq,core_area_um2,4.42118e+06
acq,die_area_um2,4.51546e+06
acq,excepted_endpoints,42
acq,exceptions,8
acq,hold_slack_ns,0.019214
acq,max_delays_ns,9.43
acq,period_ns,9.43
acq,power_mw,68.8562
acq,search_cycles,6.17506e+06
acq,setup_slack_ns,0.81027
acq,synth_cells,46552
acq,timed_endpoints,22455
acq,wire_length_um,2.56435e+06
