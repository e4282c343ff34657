name,figure,value
sova_detector,bench_cycles,17420
sova_detector,bench_latency_cycles,139
sova_detector,bench_throughput_mbps,1800.18
sova_detector,cell_area_um2,6917.99
sova_detector,core_area_um2,15877
sova_detector,die_area_um2,16460.2
sova_detector,excepted_endpoints,920
sova_detector,exceptions,14
sova_detector,hold_slack_ns,0.009393
sova_detector,max_delays_ns,1.1
sova_detector,period_ns,1.111
sova_detector,power_mw,82.896
sova_detector,setup_slack_ns,0.0464
sova_detector,synth_cells,43936
sova_detector,timed_endpoints,27742
sova_detector,wire_length_um,354429
