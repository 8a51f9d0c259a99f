name,figure,value
ipf,bench_fbus_toggle_pct,50
ipf,bench_fetch_per_kcycle,1000
ipf,bench_fetch_to_prefetch_cycles,7
ipf,bench_fill_per_kcycle,187
ipf,bench_miss_per_kcycle,187
ipf,bench_prefetch_per_kcycle,1000
ipf,cell_area_um2,11462.8
ipf,core_area_um2,33928.2
ipf,die_area_um2,34848
ipf,excepted_endpoints,330
ipf,exceptions,10
ipf,hold_slack_ns,0.009207
ipf,max_delays_ns,11.111
ipf,period_ns,1.111
ipf,power_mw,69.7908
ipf,setup_slack_ns,0.006117
ipf,synth_cells,63724
ipf,timed_endpoints,83426
ipf,wire_length_um,835267
