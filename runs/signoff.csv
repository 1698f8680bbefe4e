name,figure,value
segfind,bench_cycles_per_kseed,12337
segfind,cell_area_um2,1.24082e+06
segfind,core_area_um2,3.74097e+06
segfind,die_area_um2,3.84714e+06
segfind,excepted_endpoints,340
segfind,exceptions,10
segfind,hold_slack_ns,0.008229
segfind,max_delays_ns,8.333
segfind,period_ns,8.333
segfind,power_mw,63.0316
segfind,setup_slack_ns,0.258004
segfind,synth_cells,53575
segfind,timed_endpoints,42922
segfind,wire_length_um,4.33608e+06
segfind-final,bench_cycles_per_kseed,12337
segfind-final,bench_cycles_per_kseed_table,12182
segfind-final,cell_area_um2,1.24919e+06
segfind-final,core_area_um2,3.74097e+06
segfind-final,die_area_um2,3.84714e+06
segfind-final,excepted_endpoints,340
segfind-final,exceptions,10
segfind-final,hold_slack_ns,-0.053552
segfind-final,max_delays_ns,8.333
segfind-final,period_ns,8.333
segfind-final,power_mw,63.3428
segfind-final,setup_slack_ns,0.301743
segfind-final,synth_cells,54461
segfind-final,timed_endpoints,43550
segfind-final,wire_length_um,4.69462e+06
