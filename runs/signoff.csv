name,figure,value
ipf,bench_fetch_per_kcycle,1000
ipf,bench_fetch_to_prefetch_cycles,7
ipf,bench_prefetch_per_kcycle,1000
ipf,cell_area_um2,11535.1
ipf,core_area_um2,33928.2
ipf,die_area_um2,34848
ipf,excepted_endpoints,330
ipf,exceptions,10
ipf,hold_slack_ns,0.000408
ipf,max_delays_ns,11.111
ipf,period_ns,1.111
ipf,power_mw,69.0132
ipf,setup_slack_ns,0.003122
ipf,synth_cells,62725
ipf,timed_endpoints,82826
ipf,wire_length_um,829299
