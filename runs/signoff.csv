name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,556554
demod,core_area_um2,1.15791e+06
demod,die_area_um2,1.18342e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.118914
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,36.3091
demod,setup_slack_ns,0.720718
demod,synth_cells,31637
demod,timed_endpoints,26185
demod,wire_length_um,1.45237e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,222224
tcdemod,core_area_um2,5.9577e+06
tcdemod,die_area_um2,6.00132e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.241993
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,157.651
tcdemod,setup_slack_ns,0.47338
tcdemod,synth_cells,7063
tcdemod,timed_endpoints,10412
tcdemod,wire_length_um,1.28572e+06
