name,figure,value
tigress_tmu,bench_capture_latency_cycles,8
tigress_tmu,bench_measurements_msps,460.03
tigress_tmu,cell_area_um2,406856
tigress_tmu,core_area_um2,5.0286e+06
tigress_tmu,die_area_um2,5.07509e+06
tigress_tmu,excepted_endpoints,4602
tigress_tmu,exceptions,14
tigress_tmu,hold_slack_ns,0.050502
tigress_tmu,max_delays_ns,48.695
tigress_tmu,period_ns,8.695
tigress_tmu,power_mw,90.9419
tigress_tmu,setup_slack_ns,0.050464
tigress_tmu,synth_cells,17538
tigress_tmu,timed_endpoints,17966
tigress_tmu,wire_length_um,1.60048e+06
tmu_group,bench_capture_latency_cycles,8
tmu_group,bench_measurements_msps,460.03
tmu_group,cell_area_um2,367086
tmu_group,core_area_um2,958537
tmu_group,die_area_um2,977344
tmu_group,excepted_endpoints,3684
tmu_group,exceptions,8
tmu_group,hold_slack_ns,0.050569
tmu_group,max_delays_ns,48.695
tmu_group,period_ns,8.695
tmu_group,power_mw,19.259
tmu_group,setup_slack_ns,0.428069
tmu_group,synth_cells,19270
tmu_group,timed_endpoints,13457
tmu_group,wire_length_um,1.2829e+06
