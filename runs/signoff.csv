name,figure,value
twtt,bench_drift_peak_samples,8184
twtt,bench_idle_end_ns,2.63203e+06
twtt,bench_idle_start_ns,2.50009e+06
twtt,bench_samples_per_epoch,8184
twtt,bench_solution_cycles,696
twtt,cell_area_um2,455951
twtt,core_area_um2,2.54425e+06
twtt,die_area_um2,2.66202e+06
twtt,excepted_endpoints,2782
twtt,exceptions,17
twtt,hold_slack_ns,0.11797
twtt,max_delays_ns,12
twtt,period_ns,12.218
twtt,power_mw,74.597
twtt,setup_slack_ns,1.04898
twtt,synth_cells,34394
twtt,timed_endpoints,36343
twtt,wire_length_um,1.89794e+06
