name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,562673
demod,core_area_um2,1.14381e+06
demod,die_area_um2,1.18056e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.125306
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,37.8109
demod,setup_slack_ns,1.01063
demod,synth_cells,31521
demod,timed_endpoints,25855
demod,wire_length_um,1.39032e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,170142
tcdemod,core_area_um2,5.94521e+06
tcdemod,die_area_um2,5.98873e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.125643
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,162.698
tcdemod,setup_slack_ns,0.689522
tcdemod,synth_cells,6449
tcdemod,timed_endpoints,9853
tcdemod,wire_length_um,1.15742e+06
