name,figure,value
demod,bench_ksym_per_s,255.9
demod,cell_area_um2,553829
demod,core_area_um2,1.15791e+06
demod,die_area_um2,1.18342e+06
demod,excepted_endpoints,8
demod,exceptions,7
demod,hold_slack_ns,0.1198
demod,max_delays_ns,7.142
demod,period_ns,7.142
demod,power_mw,36.7573
demod,setup_slack_ns,0.719
demod,synth_cells,31745
demod,timed_endpoints,26221
demod,wire_length_um,1.41026e+06
tcdemod,bench_ksym_per_s,255.9
tcdemod,cell_area_um2,223783
tcdemod,core_area_um2,5.9577e+06
tcdemod,die_area_um2,6.00132e+06
tcdemod,excepted_endpoints,16
tcdemod,exceptions,8
tcdemod,hold_slack_ns,0.238803
tcdemod,max_delays_ns,8.742
tcdemod,period_ns,7.142
tcdemod,power_mw,159.451
tcdemod,setup_slack_ns,0.707615
tcdemod,synth_cells,7123
tcdemod,timed_endpoints,10412
tcdemod,wire_length_um,1.29758e+06
