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
acq-117,bench_capture_cycles,116923
acq-117,bench_cycles,496239
acq-117,bench_pair_cycles,13399
acq-117,bench_prn_cycles,189658
acq-117,cell_area_um2,722476
acq-117,core_area_um2,4.42118e+06
acq-117,die_area_um2,4.51546e+06
acq-117,excepted_endpoints,42
acq-117,exceptions,8
acq-117,hold_slack_ns,0.072387
acq-117,max_delays_ns,8.55
acq-117,period_ns,8.55
acq-117,power_mw,61.3948
acq-117,search_cycles,6.18602e+06
acq-117,setup_slack_ns,0.120381
acq-117,synth_cells,46600
acq-117,timed_endpoints,22521
acq-117,wire_length_um,2.56692e+06
acq-117-eco2,bench_capture_cycles,116923
acq-117-eco2,bench_cycles,496239
acq-117-eco2,bench_pair_cycles,13399
acq-117-eco2,bench_prn_cycles,189658
acq-117-eco2,cell_area_um2,722483
acq-117-eco2,core_area_um2,4.42118e+06
acq-117-eco2,die_area_um2,4.51546e+06
acq-117-eco2,excepted_endpoints,42
acq-117-eco2,exceptions,8
acq-117-eco2,hold_slack_ns,0.072387
acq-117-eco2,max_delays_ns,8.55
acq-117-eco2,period_ns,8.55
acq-117-eco2,power_mw,61.3949
acq-117-eco2,search_cycles,6.18602e+06
acq-117-eco2,setup_slack_ns,0.120381
acq-117-eco2,synth_cells,46600
acq-117-eco2,timed_endpoints,22513
acq-117-eco2,wire_length_um,2.56692e+06
acq-eco1,bench_capture_cycles,105972
acq-eco1,bench_cycles,485288
acq-eco1,bench_pair_cycles,13399
acq-eco1,bench_prn_cycles,189658
acq-eco1,cell_area_um2,748389
acq-eco1,core_area_um2,4.42118e+06
acq-eco1,die_area_um2,4.51546e+06
acq-eco1,excepted_endpoints,42
acq-eco1,exceptions,8
acq-eco1,hold_slack_ns,0.019214
acq-eco1,max_delays_ns,9.43
acq-eco1,period_ns,9.43
acq-eco1,power_mw,68.902
acq-eco1,search_cycles,6.17506e+06
acq-eco1,setup_slack_ns,0.811724
acq-eco1,synth_cells,46600
acq-eco1,timed_endpoints,22521
acq-eco1,wire_length_um,2.57236e+06
acq-eco2,bench_capture_cycles,105972
acq-eco2,bench_cycles,485288
acq-eco2,bench_pair_cycles,13399
acq-eco2,bench_prn_cycles,189658
acq-eco2,cell_area_um2,748396
acq-eco2,core_area_um2,4.42118e+06
acq-eco2,die_area_um2,4.51546e+06
acq-eco2,excepted_endpoints,42
acq-eco2,exceptions,8
acq-eco2,hold_slack_ns,0.019214
acq-eco2,max_delays_ns,9.43
acq-eco2,period_ns,9.43
acq-eco2,power_mw,68.9021
acq-eco2,search_cycles,6.17506e+06
acq-eco2,setup_slack_ns,0.811724
acq-eco2,synth_cells,46600
acq-eco2,timed_endpoints,22513
acq-eco2,wire_length_um,2.5723e+06
