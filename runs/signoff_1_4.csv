name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,548742
demod,core_area_um2,1.14193e+06
demod,die_area_um2,1.17865e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.114981
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,37.6624
demod,setup_slack_ns,0.784322
demod,synth_cells,31358
demod,timed_endpoints,25855
demod,wire_length_um,1.4007e+06
demod_eco,bench_ksym_per_s,255.9
demod_eco,cell_area_um2,548956
demod_eco,core_area_um2,1.14193e+06
demod_eco,die_area_um2,1.17865e+06
demod_eco,excepted_endpoints,8
demod_eco,exceptions,7
demod_eco,hold_slack_ns,0.115089
demod_eco,max_delays_ns,7.142
demod_eco,period_ns,7.142
demod_eco,power_mw,37.676
demod_eco,setup_slack_ns,0.784322
demod_eco,synth_cells,31142
demod_eco,timed_endpoints,25855
demod_eco,wire_length_um,1.40364e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,174817
tcdemod,core_area_um2,5.93687e+06
tcdemod,die_area_um2,5.98034e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.114552
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,161.966
tcdemod,setup_slack_ns,0.739689
tcdemod,synth_cells,6391
tcdemod,timed_endpoints,9853
tcdemod,wire_length_um,1.24443e+06
tcdemod_eco,bench_ksym_per_s,255.9
tcdemod_eco,cell_area_um2,174817
tcdemod_eco,core_area_um2,5.93687e+06
tcdemod_eco,die_area_um2,5.98034e+06
tcdemod_eco,excepted_endpoints,16
tcdemod_eco,exceptions,8
tcdemod_eco,hold_slack_ns,0.114552
tcdemod_eco,max_delays_ns,8.742
tcdemod_eco,period_ns,7.142
tcdemod_eco,power_mw,162.032
tcdemod_eco,setup_slack_ns,0.739689
tcdemod_eco,synth_cells,6391
tcdemod_eco,timed_endpoints,9853
tcdemod_eco,wire_length_um,1.24443e+06
