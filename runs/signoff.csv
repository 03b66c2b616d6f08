name,figure,value
hebe,bench_iteration_cycles,4295
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,578721
hebe,core_area_um2,5.17824e+06
hebe,die_area_um2,5.30544e+06
hebe,excepted_endpoints,430
hebe,exceptions,21
hebe,hold_slack_ns,0.055458
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,109.138
hebe,setup_slack_ns,0.281625
hebe,synth_cells,41694
hebe,timed_endpoints,35449
hebe,wire_length_um,2.35608e+06
