name,figure,value
hebe,bench_iteration_cycles,4294
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,579645
hebe,core_area_um2,5.17824e+06
hebe,die_area_um2,5.30544e+06
hebe,excepted_endpoints,492
hebe,exceptions,21
hebe,hold_slack_ns,0.063873
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,108.02
hebe,setup_slack_ns,0.230961
hebe,synth_cells,41759
hebe,timed_endpoints,35450
hebe,wire_length_um,2.37696e+06
