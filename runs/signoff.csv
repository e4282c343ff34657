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
sova_detector_compact,cell_area_um2,7016.74
sova_detector_compact,core_area_um2,13385.2
sova_detector_compact,die_area_um2,13921.1
sova_detector_compact,excepted_endpoints,1072
sova_detector_compact,exceptions,14
sova_detector_compact,hold_slack_ns,0.002241
sova_detector_compact,max_delays_ns,1.1
sova_detector_compact,period_ns,1.111
sova_detector_compact,power_mw,81.6828
sova_detector_compact,setup_slack_ns,0.048074
sova_detector_compact,synth_cells,44344
sova_detector_compact,timed_endpoints,28776
sova_detector_compact,wire_length_um,291219
sova_detector_eco,bench_cycles,17420
sova_detector_eco,bench_latency_cycles,139
sova_detector_eco,bench_throughput_mbps,1800.18
sova_detector_eco,cell_area_um2,7084.71
sova_detector_eco,core_area_um2,16070.1
sova_detector_eco,die_area_um2,16656.8
sova_detector_eco,eco_cells_changed,348
sova_detector_eco,eco_cells_removed,52
sova_detector_eco,eco_cells_resized,0
sova_detector_eco,eco_nets_rerouted,983
sova_detector_eco,excepted_endpoints,1076
sova_detector_eco,exceptions,14
sova_detector_eco,hold_slack_ns,0.009732
sova_detector_eco,max_delays_ns,1.1
sova_detector_eco,period_ns,1.111
sova_detector_eco,power_mw,82.5218
sova_detector_eco,setup_slack_ns,0.038884
sova_detector_eco,synth_cells,44426
sova_detector_eco,timed_endpoints,28996
sova_detector_eco,wire_length_um,342403
sova_detector_fast,bench_cycles,17483
sova_detector_fast,bench_latency_cycles,139
sova_detector_fast,bench_throughput_mbps,2000
sova_detector_fast,cell_area_um2,7107.05
sova_detector_fast,core_area_um2,16070.1
sova_detector_fast,die_area_um2,16656.8
sova_detector_fast,excepted_endpoints,1072
sova_detector_fast,exceptions,14
sova_detector_fast,hold_slack_ns,0.011386
sova_detector_fast,max_delays_ns,1
sova_detector_fast,period_ns,1
sova_detector_fast,power_mw,91.851
sova_detector_fast,setup_slack_ns,0.036964
sova_detector_fast,synth_cells,44554
sova_detector_fast,timed_endpoints,28776
sova_detector_fast,wire_length_um,350115
sova_detector_fix,bench_cycles,17420
sova_detector_fix,bench_latency_cycles,139
sova_detector_fix,bench_throughput_mbps,1800.18
sova_detector_fix,cell_area_um2,7043.99
sova_detector_fix,core_area_um2,16070.1
sova_detector_fix,die_area_um2,16656.8
sova_detector_fix,eco_cells_changed,10
sova_detector_fix,eco_cells_removed,0
sova_detector_fix,eco_cells_resized,0
sova_detector_fix,eco_nets_rerouted,24
sova_detector_fix,excepted_endpoints,1072
sova_detector_fix,exceptions,14
sova_detector_fix,hold_slack_ns,0.009775
sova_detector_fix,max_delays_ns,1.1
sova_detector_fix,period_ns,1.111
sova_detector_fix,power_mw,82.395
sova_detector_fix,setup_slack_ns,0.039459
sova_detector_fix,synth_cells,44344
sova_detector_fix,timed_endpoints,28776
sova_detector_fix,wire_length_um,339760
