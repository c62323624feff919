name,figure,value
fpe_part,bench_terms_per_kcycle,3878
fpe_part,cell_area_um2,967336
fpe_part,core_area_um2,1.40892e+06
fpe_part,die_area_um2,1.44533e+06
fpe_part,excepted_endpoints,0
fpe_part,exceptions,4
fpe_part,hold_slack_ns,0.047203
fpe_part,period_ns,7.142
fpe_part,power_mw,75.2769
fpe_part,setup_slack_ns,0.20486
fpe_part,synth_cells,56664
fpe_part,timed_endpoints,23952
fpe_part,wire_length_um,2.3503e+06
fpe_top,bench_terms_per_kcycle,3878
fpe_top,cell_area_um2,648414
fpe_top,core_area_um2,1.03762e+07
fpe_top,die_area_um2,1.09134e+07
fpe_top,excepted_endpoints,2042
fpe_top,exceptions,17
fpe_top,hold_slack_ns,0.064932
fpe_top,max_delays_ns,57.142
fpe_top,period_ns,7.142
fpe_top,power_mw,357.319
fpe_top,setup_slack_ns,0.080973
fpe_top,synth_cells,22808
fpe_top,timed_endpoints,35713
fpe_top,wire_length_um,3.97354e+06
