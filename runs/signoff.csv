name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,552018
demod,core_area_um2,1.23385e+06
demod,die_area_um2,1.27201e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.113913
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,37.3897
demod,setup_slack_ns,0.775455
demod,synth_cells,31521
demod,timed_endpoints,25855
demod,wire_length_um,1.3678e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,174957
tcdemod,core_area_um2,6.39777e+06
tcdemod,die_area_um2,6.39777e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.088539
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,161.091
tcdemod,setup_slack_ns,0.536851
tcdemod,synth_cells,6460
tcdemod,timed_endpoints,9853
tcdemod,wire_length_um,1.17675e+06
