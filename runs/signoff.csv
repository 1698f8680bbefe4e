name,figure,value
segfind,bench_cycles_per_kseed,12337
segfind,cell_area_um2,1.2463e+06
segfind,core_area_um2,3.74097e+06
segfind,die_area_um2,3.84714e+06
segfind,excepted_endpoints,340
segfind,exceptions,10
segfind,hold_slack_ns,0.018207
segfind,max_delays_ns,8.333
segfind,period_ns,8.333
segfind,power_mw,63.8091
segfind,setup_slack_ns,-1.19025
segfind,synth_cells,53575
segfind,timed_endpoints,42922
segfind,wire_length_um,4.59342e+06
