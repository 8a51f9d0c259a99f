name,figure,value
ipf,bench_fbus_toggle_pct,50
ipf,bench_fetch_per_kcycle,1000
ipf,bench_fetch_to_prefetch_cycles,7
ipf,bench_fill_per_kcycle,187
ipf,bench_miss_per_kcycle,187
ipf,bench_prefetch_per_kcycle,1000
ipf,cell_area_um2,11415.6
ipf,core_area_um2,33928.2
ipf,die_area_um2,34848
ipf,excepted_endpoints,330
ipf,exceptions,10
ipf,hold_slack_ns,0.010957
ipf,max_delays_ns,11.111
ipf,period_ns,1.111
ipf,power_mw,69.887
ipf,setup_slack_ns,0.004844
ipf,synth_cells,63768
ipf,timed_endpoints,83426
ipf,wire_length_um,839408
ipf-eco,bench_fbus_toggle_pct,50
ipf-eco,bench_fetch_per_kcycle,1000
ipf-eco,bench_fetch_to_prefetch_cycles,7
ipf-eco,bench_fill_per_kcycle,187
ipf-eco,bench_miss_per_kcycle,187
ipf-eco,bench_prefetch_per_kcycle,1000
ipf-eco,cell_area_um2,11416.4
ipf-eco,core_area_um2,33928.2
ipf-eco,die_area_um2,34848
ipf-eco,excepted_endpoints,330
ipf-eco,exceptions,10
ipf-eco,hold_slack_ns,0.010957
ipf-eco,max_delays_ns,11.111
ipf-eco,period_ns,1.111
ipf-eco,power_mw,69.8866
ipf-eco,setup_slack_ns,0.004844
ipf-eco,synth_cells,63902
ipf-eco,timed_endpoints,83426
ipf-eco,wire_length_um,839539
