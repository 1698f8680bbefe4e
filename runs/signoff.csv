name,figure,value
segfind,bench_cycles_per_kseed,11648
segfind,cell_area_um2,1.27511e+06
segfind,core_area_um2,3.74097e+06
segfind,die_area_um2,3.84714e+06
segfind,excepted_endpoints,340
segfind,exceptions,10
segfind,hold_slack_ns,0.02794
segfind,max_delays_ns,8.333
segfind,period_ns,8.333
segfind,power_mw,65.2542
segfind,setup_slack_ns,0.276835
segfind,synth_cells,55725
segfind,timed_endpoints,44054
segfind,wire_length_um,4.94923e+06
segfind-final,bench_cycles_per_kseed,11648
segfind-final,bench_cycles_per_kseed_table,11390
segfind-final,cell_area_um2,1.30166e+06
segfind-final,core_area_um2,3.74097e+06
segfind-final,die_area_um2,3.84714e+06
segfind-final,excepted_endpoints,340
segfind-final,exceptions,10
segfind-final,hold_slack_ns,0.020246
segfind-final,max_delays_ns,8.333
segfind-final,period_ns,8.333
segfind-final,power_mw,66.489
segfind-final,setup_slack_ns,0.24036
segfind-final,synth_cells,56466
segfind-final,timed_endpoints,44622
segfind-final,wire_length_um,5.20201e+06
