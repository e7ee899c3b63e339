name,figure,value
twtt,bench_drift_peak_samples,8184
twtt,bench_idle_end_ns,2.63203e+06
twtt,bench_idle_start_ns,2.50009e+06
twtt,bench_samples_per_epoch,8184
twtt,bench_solution_cycles,716
twtt,cell_area_um2,488350
twtt,core_area_um2,2.56335e+06
twtt,die_area_um2,2.6817e+06
twtt,excepted_endpoints,2646
twtt,exceptions,17
twtt,hold_slack_ns,0.089909
twtt,max_delays_ns,12
twtt,period_ns,12.218
twtt,power_mw,49.8981
twtt,setup_slack_ns,1.21655
twtt,synth_cells,32732
twtt,timed_endpoints,39443
twtt,wire_length_um,1.9147e+06
