name,figure,value
hebe,bench_iteration_cycles,4295
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,505776
hebe,core_area_um2,5.5295e+06
hebe,die_area_um2,5.66093e+06
hebe,excepted_endpoints,472
hebe,exceptions,21
hebe,hold_slack_ns,-1.19497
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,setup_slack_ns,-1.89249
hebe,synth_cells,41509
hebe,timed_endpoints,33796
hebe,wire_length_um,2.16751e+06
