name,figure,value
hebe,bench_iteration_cycles,4294
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,578322
hebe,core_area_um2,5.17824e+06
hebe,die_area_um2,5.30544e+06
hebe,excepted_endpoints,438
hebe,exceptions,21
hebe,hold_slack_ns,0.056042
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,108.01
hebe,setup_slack_ns,0.050667
hebe,synth_cells,41759
hebe,timed_endpoints,35423
hebe,wire_length_um,2.37449e+06
