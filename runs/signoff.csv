name,figure,value
twtt,bench_drift_peak_samples,8184
twtt,bench_idle_end_ns,2.63203e+06
twtt,bench_idle_start_ns,2.50009e+06
twtt,bench_samples_per_epoch,8184
twtt,bench_solution_cycles,716
twtt,cell_area_um2,491406
twtt,core_area_um2,2.56156e+06
twtt,die_area_um2,2.67986e+06
twtt,excepted_endpoints,10464
twtt,exceptions,21
twtt,hold_slack_ns,0.083003
twtt,max_delays_ns,12
twtt,period_ns,12.218
twtt,power_mw,48.6949
twtt,setup_slack_ns,1.13972
twtt,synth_cells,31376
twtt,timed_endpoints,39496
twtt,wire_length_um,1.93796e+06
