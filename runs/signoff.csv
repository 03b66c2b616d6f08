name,figure,value
hebe,bench_iteration_cycles,4295
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,582221
hebe,core_area_um2,5.17824e+06
hebe,die_area_um2,5.30544e+06
hebe,excepted_endpoints,456
hebe,exceptions,21
hebe,hold_slack_ns,0.051589
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,111.841
hebe,setup_slack_ns,0.173833
hebe,synth_cells,41694
hebe,timed_endpoints,33948
hebe,wire_length_um,2.3635e+06
