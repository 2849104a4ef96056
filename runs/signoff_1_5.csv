name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,546430
demod,core_area_um2,1.14475e+06
demod,die_area_um2,1.18152e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.1014
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,35.8124
demod,setup_slack_ns,0.747863
demod,synth_cells,31142
demod,timed_endpoints,25903
demod,wire_length_um,1.38447e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,210744
tcdemod,core_area_um2,5.94937e+06
tcdemod,die_area_um2,5.99293e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.253851
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,154.885
tcdemod,setup_slack_ns,0.553744
tcdemod,synth_cells,6469
tcdemod,timed_endpoints,9896
tcdemod,wire_length_um,1.27565e+06
