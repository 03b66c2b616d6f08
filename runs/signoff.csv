name,figure,value
hebe,bench_iteration_cycles,4295
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,578865
hebe,core_area_um2,5.17824e+06
hebe,die_area_um2,5.30544e+06
hebe,excepted_endpoints,428
hebe,exceptions,21
hebe,hold_slack_ns,0.056106
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,109.197
hebe,setup_slack_ns,0.23898
hebe,synth_cells,41694
hebe,timed_endpoints,35448
hebe,wire_length_um,2.35539e+06
