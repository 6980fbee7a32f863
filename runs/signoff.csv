name,figure,value
eyre_bpu,bench_cycles,556
eyre_bpu,bench_override_penalty_s3,2
eyre_bpu,bench_override_penalty_s4,3
eyre_bpu,bench_redirect_latency,5
eyre_bpu,bench_targets,550
eyre_bpu,bench_updates,3
eyre_bpu,bench_updates_changed,3
eyre_bpu,cell_area_um2,9468.41
eyre_bpu,core_area_um2,36691.9
eyre_bpu,die_area_um2,38379.2
eyre_bpu,excepted_endpoints,0
eyre_bpu,exceptions,1
eyre_bpu,fetch_rate,1
eyre_bpu,hold_slack_ns,0.002448
eyre_bpu,period_ns,1.111
eyre_bpu,power_mw,148.585
eyre_bpu,setup_slack_ns,0.00401
eyre_bpu,synth_cells,57416
eyre_bpu,timed_endpoints,56080
eyre_bpu,wire_length_um,536490
eyre_bpu_eco,bench_cycles,556
eyre_bpu_eco,bench_override_penalty_s3,2
eyre_bpu_eco,bench_override_penalty_s4,3
eyre_bpu_eco,bench_redirect_latency,5
eyre_bpu_eco,bench_targets,550
eyre_bpu_eco,bench_updates,3
eyre_bpu_eco,bench_updates_changed,3
eyre_bpu_eco,cell_area_um2,10023.4
eyre_bpu_eco,core_area_um2,36691.9
eyre_bpu_eco,die_area_um2,38379.2
eyre_bpu_eco,excepted_endpoints,0
eyre_bpu_eco,exceptions,1
eyre_bpu_eco,fetch_rate,1
eyre_bpu_eco,hold_slack_ns,0.005021
eyre_bpu_eco,period_ns,1.111
eyre_bpu_eco,power_mw,150.929
eyre_bpu_eco,setup_slack_ns,0.006025
eyre_bpu_eco,synth_cells,57416
eyre_bpu_eco,timed_endpoints,56080
eyre_bpu_eco,wire_length_um,543256
