name,figure,value
twtt,bench_drift_peak_samples,8184
twtt,bench_idle_end_ns,2.63203e+06
twtt,bench_idle_start_ns,2.50009e+06
twtt,bench_samples_per_epoch,8184
twtt,bench_solution_cycles,726
twtt,cell_area_um2,507722
twtt,core_area_um2,2.59806e+06
twtt,die_area_um2,2.67148e+06
twtt,excepted_endpoints,11160
twtt,exceptions,21
twtt,hold_slack_ns,0.081608
twtt,max_delays_ns,12
twtt,period_ns,12.218
twtt,power_mw,48.9181
twtt,setup_slack_ns,0.974807
twtt,synth_cells,33156
twtt,timed_endpoints,40448
twtt,wire_length_um,2.03935e+06
