name,figure,value
galatia_sync,bench_estimate_latency_cycles,29
galatia_sync,bench_symbol_cycles,4124
galatia_sync,cell_area_um2,497465
galatia_sync,core_area_um2,4.56228e+06
galatia_sync,die_area_um2,4.65177e+06
galatia_sync,excepted_endpoints,31690
galatia_sync,exceptions,22
galatia_sync,hold_slack_ns,0.057808
galatia_sync,max_delays_ns,77.121
galatia_sync,period_ns,12.121
galatia_sync,power_mw,115.746
galatia_sync,setup_slack_ns,0.007614
galatia_sync,synth_cells,54724
galatia_sync,timed_endpoints,47174
galatia_sync,wire_length_um,1.94123e+06
galatia_sync-error_irq,bench_estimate_latency_cycles,29
galatia_sync-error_irq,bench_symbol_cycles,4124
galatia_sync-error_irq,cell_area_um2,498045
galatia_sync-error_irq,core_area_um2,4.56228e+06
galatia_sync-error_irq,die_area_um2,4.65177e+06
galatia_sync-error_irq,excepted_endpoints,31738
galatia_sync-error_irq,exceptions,22
galatia_sync-error_irq,hold_slack_ns,0.056847
galatia_sync-error_irq,max_delays_ns,77.121
galatia_sync-error_irq,period_ns,12.121
galatia_sync-error_irq,power_mw,115.773
galatia_sync-error_irq,setup_slack_ns,0.008317
galatia_sync-error_irq,synth_cells,54604
galatia_sync-error_irq,timed_endpoints,47266
galatia_sync-error_irq,wire_length_um,1.94465e+06
galatia_sync_90,bench_estimate_latency_cycles,29
galatia_sync_90,bench_symbol_cycles,4124
galatia_sync_90,cell_area_um2,522876
galatia_sync_90,core_area_um2,4.56228e+06
galatia_sync_90,die_area_um2,4.65177e+06
galatia_sync_90,excepted_endpoints,33226
galatia_sync_90,exceptions,23
galatia_sync_90,hold_slack_ns,0.093743
galatia_sync_90,max_delays_ns,114.311
galatia_sync_90,period_ns,11.111
galatia_sync_90,power_mw,120.123
galatia_sync_90,setup_slack_ns,0.69562
galatia_sync_90,synth_cells,56482
galatia_sync_90,timed_endpoints,49371
galatia_sync_90,wire_length_um,1.97094e+06
