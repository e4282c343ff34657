name,figure,value
sova_detector,bench_cycles,17420
sova_detector,bench_latency_cycles,139
sova_detector,bench_throughput_mbps,1800.18
sova_detector,cell_area_um2,7041.13
sova_detector,core_area_um2,16070.1
sova_detector,die_area_um2,16656.8
sova_detector,excepted_endpoints,1072
sova_detector,exceptions,14
sova_detector,hold_slack_ns,0.009775
sova_detector,max_delays_ns,1.1
sova_detector,period_ns,1.111
sova_detector,power_mw,82.3888
sova_detector,setup_slack_ns,0.039476
sova_detector,synth_cells,44243
sova_detector,timed_endpoints,28764
sova_detector,wire_length_um,339686
sova_detector_compact,bench_cycles,17420
sova_detector_compact,bench_latency_cycles,139
sova_detector_compact,bench_throughput_mbps,1800.18
sova_detector_compact,cell_area_um2,7011.36
sova_detector_compact,core_area_um2,13385.2
sova_detector_compact,die_area_um2,13921.1
sova_detector_compact,excepted_endpoints,1072
sova_detector_compact,exceptions,14
sova_detector_compact,hold_slack_ns,0.005395
sova_detector_compact,max_delays_ns,1.1
sova_detector_compact,period_ns,1.111
sova_detector_compact,power_mw,81.6943
sova_detector_compact,setup_slack_ns,0.036355
sova_detector_compact,synth_cells,43132
sova_detector_compact,timed_endpoints,29446
sova_detector_compact,wire_length_um,296468
sova_detector_eco,bench_cycles,17420
sova_detector_eco,bench_latency_cycles,139
sova_detector_eco,bench_throughput_mbps,1800.18
sova_detector_eco,cell_area_um2,7096.19
sova_detector_eco,core_area_um2,16070.1
sova_detector_eco,die_area_um2,16656.8
sova_detector_eco,excepted_endpoints,1076
sova_detector_eco,exceptions,14
sova_detector_eco,hold_slack_ns,0.01138
sova_detector_eco,max_delays_ns,1.1
sova_detector_eco,period_ns,1.111
sova_detector_eco,power_mw,82.8796
sova_detector_eco,setup_slack_ns,0.037876
sova_detector_eco,synth_cells,43455
sova_detector_eco,timed_endpoints,29670
sova_detector_eco,wire_length_um,368878
sova_detector_fast,bench_cycles,17483
sova_detector_fast,bench_latency_cycles,139
sova_detector_fast,bench_throughput_mbps,2000
sova_detector_fast,cell_area_um2,7096.68
sova_detector_fast,core_area_um2,16070.1
sova_detector_fast,die_area_um2,16656.8
sova_detector_fast,excepted_endpoints,1072
sova_detector_fast,exceptions,14
sova_detector_fast,hold_slack_ns,0.002062
sova_detector_fast,max_delays_ns,1
sova_detector_fast,period_ns,1
sova_detector_fast,power_mw,91.7887
sova_detector_fast,setup_slack_ns,0.041549
sova_detector_fast,synth_cells,43478
sova_detector_fast,timed_endpoints,29446
sova_detector_fast,wire_length_um,353325
sova_detector_fix,bench_cycles,17420
sova_detector_fix,bench_latency_cycles,139
sova_detector_fix,bench_throughput_mbps,1800.18
sova_detector_fix,cell_area_um2,7144.56
sova_detector_fix,core_area_um2,16070.1
sova_detector_fix,die_area_um2,16656.8
sova_detector_fix,excepted_endpoints,1072
sova_detector_fix,exceptions,14
sova_detector_fix,hold_slack_ns,0.011975
sova_detector_fix,max_delays_ns,1.1
sova_detector_fix,period_ns,1.111
sova_detector_fix,power_mw,82.8708
sova_detector_fix,setup_slack_ns,0.032989
sova_detector_fix,synth_cells,44271
sova_detector_fix,timed_endpoints,29446
sova_detector_fix,wire_length_um,357177
sova_detector_lp,bench_cycles,17420
sova_detector_lp,bench_latency_cycles,139
sova_detector_lp,bench_throughput_mbps,1800.18
sova_detector_lp,cell_area_um2,7164.74
sova_detector_lp,core_area_um2,16070.1
sova_detector_lp,die_area_um2,16656.8
sova_detector_lp,excepted_endpoints,1072
sova_detector_lp,exceptions,14
sova_detector_lp,hold_slack_ns,0.011847
sova_detector_lp,max_delays_ns,1.1
sova_detector_lp,period_ns,1.111
sova_detector_lp,power_mw,69.2801
sova_detector_lp,setup_slack_ns,0.052387
sova_detector_lp,synth_cells,44281
sova_detector_lp,timed_endpoints,29458
sova_detector_lp,wire_length_um,350902
sova_detector_lp_spare,bench_cycles,17420
sova_detector_lp_spare,bench_latency_cycles,139
sova_detector_lp_spare,bench_throughput_mbps,1800.18
sova_detector_lp_spare,cell_area_um2,7254.67
sova_detector_lp_spare,core_area_um2,16070.1
sova_detector_lp_spare,die_area_um2,16656.8
sova_detector_lp_spare,excepted_endpoints,1072
sova_detector_lp_spare,exceptions,14
sova_detector_lp_spare,hold_slack_ns,0.011339
sova_detector_lp_spare,max_delays_ns,1.1
sova_detector_lp_spare,period_ns,1.111
sova_detector_lp_spare,power_mw,69.4949
sova_detector_lp_spare,setup_slack_ns,0.040936
sova_detector_lp_spare,synth_cells,44281
sova_detector_lp_spare,timed_endpoints,29566
sova_detector_lp_spare,wire_length_um,355361
trial_metal_eco,bench_cycles,17420
trial_metal_eco,bench_latency_cycles,139
trial_metal_eco,bench_throughput_mbps,1800.18
trial_metal_eco,cell_area_um2,7119.87
trial_metal_eco,core_area_um2,16070.1
trial_metal_eco,die_area_um2,16656.8
trial_metal_eco,excepted_endpoints,1072
trial_metal_eco,exceptions,14
trial_metal_eco,hold_slack_ns,0.010923
trial_metal_eco,max_delays_ns,1.1
trial_metal_eco,metal_cells_changed,0
trial_metal_eco,metal_nets_rerouted,11
trial_metal_eco,period_ns,1.111
trial_metal_eco,power_mw,69.1238
trial_metal_eco,setup_slack_ns,0.035382
trial_metal_eco,synth_cells,43889
trial_metal_eco,timed_endpoints,28900
trial_metal_eco,wire_length_um,347536
