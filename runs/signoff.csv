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
