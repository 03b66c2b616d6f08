name,figure,value
hebe,bench_iteration_cycles,4295
hebe,bench_latency_spread_ns,10.792
hebe,cell_area_um2,506879
hebe,core_area_um2,5.5295e+06
hebe,die_area_um2,5.66093e+06
hebe,excepted_endpoints,472
hebe,exceptions,21
hebe,hold_slack_ns,-1.20529
hebe,max_delays_ns,16
hebe,period_ns,12.195
hebe,power_mw,105.951
hebe,setup_slack_ns,-0.878766
hebe,synth_cells,41509
hebe,timed_endpoints,33796
hebe,wire_length_um,2.17175e+06
