name,figure,value
acq,bench_capture_cycles,105976
acq,bench_cycles,485292
acq,bench_pair_cycles,13399
acq,bench_prn_cycles,189658
acq,cell_area_um2,780785
acq,core_area_um2,4.42118e+06
acq,die_area_um2,4.51546e+06
acq,excepted_endpoints,42
acq,exceptions,8
acq,hold_slack_ns,0.074891
acq,max_delays_ns,9.43
acq,period_ns,9.43
acq,power_mw,68.3349
acq,search_cycles,6.17506e+06
acq,setup_slack_ns,-0.319589
acq,synth_cells,48528
acq,timed_endpoints,22475
acq,wire_length_um,3.32774e+06
