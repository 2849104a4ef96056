name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,564707
demod,core_area_um2,1.14381e+06
demod,die_area_um2,1.18056e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.158121
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,37.7575
demod,setup_slack_ns,0.921294
demod,synth_cells,31521
demod,timed_endpoints,25855
demod,wire_length_um,1.40794e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,177561
tcdemod,core_area_um2,5.94521e+06
tcdemod,die_area_um2,5.98873e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.136447
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,162.177
tcdemod,setup_slack_ns,0.801556
tcdemod,synth_cells,6478
tcdemod,timed_endpoints,9853
tcdemod,wire_length_um,1.23724e+06
