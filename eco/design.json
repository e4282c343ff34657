{
 "top": "sova_detector",
 "files": [
  "build/eco/src/rtl/sova_pkg.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/input_stage.sv",
  "build/eco/src/rtl/register_file.sv",
  "build/eco/src/rtl/register_bridge.sv",
  "build/eco/src/rtl/target_table.sv",
  "build/eco/src/rtl/whitening.sv",
  "build/eco/src/rtl/branch_error.sv",
  "build/eco/src/rtl/branch_square.sv",
  "build/eco/src/rtl/branch_sum.sv",
  "build/eco/src/rtl/branch_metrics.sv",
  "build/eco/src/rtl/acs_state.sv",
  "build/eco/src/rtl/best_state.sv",
  "build/eco/src/rtl/acs_array.sv",
  "build/eco/src/rtl/detector_front.sv",
  "build/eco/src/rtl/ram_32x46.sv",
  "build/eco/src/rtl/ram_64x28.sv",
  "build/eco/src/rtl/trace_banks.sv",
  "build/eco/src/rtl/pass_engine.sv",
  "build/eco/src/rtl/reorder_buffer.sv",
  "build/eco/src/rtl/delay_line.sv",
  "build/eco/src/rtl/error_monitor.sv",
  "build/eco/src/rtl/output_stage.sv",
  "build/eco/src/rtl/detector_back.sv",
  "build/eco/src/rtl/sova_detector.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_det",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_cfg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_det_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sova_detector_tb",
  "files": [
   "build/eco/src/tb/sova_cfg_checker.sv",
   "build/eco/src/tb/sova_detector_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/eco"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=apriori +seed=3",
   "+test=cwlen +seed=4",
   "+test=r3,boundary,cut_runs,exact +seed=5",
   "+test=config +seed=6",
   "+test=resets,scale_timing +seed=7 +cfg_period_ns=5.037",
   "+test=drain,scaling,cuts,cut_waits,stall_ahead,stall_ahead_two,stall_cut,stall_gap +seed=8",
   "+test=tables +seed=9",
   "+test=repeat,pad_starts,cut_apriori,apriori_clear,stall_noisy_gap,stall_noisy_cut,stall_noisy_late,stall_noisy_ahead,stall_apriori_laps +seed=10",
   "+test=commit,ends,start,stall_window_edge,stall_cut_lap,stall_one_gap +seed=11"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sova_model.py",
 "macros": [
  "fakeram_32x46",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sova_detector_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mbps",
  "claimed": 1800.18
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Area Efficient and Low Power Folding Viterbi Detector for EPRML Read Channels Application",
   "A New Symbol Timing Algorithm for High Storage Density HDD"
  ]
 }
}
