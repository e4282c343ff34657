rtl/sova_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/input_stage.sv
rtl/register_file.sv
rtl/register_bridge.sv
rtl/target_table.sv
rtl/whitening.sv
rtl/branch_error.sv
rtl/branch_square.sv
rtl/branch_sum.sv
rtl/branch_metrics.sv
rtl/acs_state.sv
rtl/best_state.sv
rtl/acs_array.sv
rtl/detector_front.sv
rtl/ram_32x46.sv
rtl/ram_64x28.sv
rtl/trace_banks.sv
rtl/pass_engine.sv
rtl/reorder_buffer.sv
rtl/delay_line.sv
rtl/error_monitor.sv
rtl/output_stage.sv
rtl/detector_back.sv
rtl/sova_detector.sv
