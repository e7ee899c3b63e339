name,figure,value
twtt,bench_drift_peak_samples,8184
twtt,bench_idle_end_ns,2.63203e+06
twtt,bench_idle_start_ns,2.50009e+06
twtt,bench_samples_per_epoch,8184
twtt,bench_solution_cycles,726
twtt,cell_area_um2,518106
twtt,core_area_um2,2.61555e+06
twtt,die_area_um2,2.73507e+06
twtt,excepted_endpoints,10952
twtt,exceptions,21
twtt,hold_slack_ns,0.117205
twtt,max_delays_ns,12
twtt,period_ns,12.218
twtt,power_mw,50.2998
twtt,setup_slack_ns,1.0488
twtt,synth_cells,35185
twtt,timed_endpoints,40940
twtt,wire_length_um,2.11957e+06
