// Sector error energy monitor
module error_monitor
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic step_push,
  input  logic [1:0] step_bits,
  input  logic step_first,
  input  logic step_last,
  input  logic step_copy,
  input  logic [7:0] delayed_y0,
  input  logic [7:0] delayed_y1,
  input  logic [1:0][3:0][5:0] copy_taps,
  output logic err_update,
  output logic [31:0] err_value
);

  logic [2:0] history;
  logic [1:0][8:0] difference;
  logic [17:0] pair_energy;
  logic [31:0] base;
  logic [32:0] sum;

  logic [2:0] history_q;
  logic capture_valid_q;
  logic capture_last_q;
  logic [4:0] capture_bits_q;
  logic [1:0][7:0] capture_sample_q;
  logic [3:0][5:0] capture_taps_q;
  logic error_valid_q;
  logic error_last_q;
  logic [1:0][8:0] error_q;
  logic square_valid_q;
  logic square_last_q;
  logic [1:0][16:0] square_q;
  logic update_q;
  logic [31:0] energy_q;

  // Keep {a(2n-1), a(2n-2), a(2n-3)}. Bits before a sector's first bit are 0.
  assign history = step_first ? 3'b000 : history_q;

  always_ff @(posedge clk) begin
    if (rst)
      history_q <= '0;
    else if (step_push)
      history_q <= {step_bits[1], step_bits[0], history[2]};
  end

  // Capture the pushed step with the taps of its own copy, so a rebuild of
  // the other copy can start as soon as this step has passed.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
      capture_last_q <= 1'b0;
      capture_bits_q <= '0;
      capture_sample_q <= '0;
      capture_taps_q <= '0;
    end else begin
      capture_valid_q <= step_push;
      capture_last_q <= step_last;
      capture_bits_q <= {step_bits, history};
      capture_sample_q <= {delayed_y1, delayed_y0};
      capture_taps_q <= copy_taps[step_copy];
    end
  end

  // Estimate each sample from the decided bits {a(k), a(k-1), a(k-2), a(k-3)}
  // and subtract it.
  function automatic logic [8:0] residual(input logic [7:0] sample, input logic [3:0] bits, input logic [3:0][5:0] taps);
    logic signed [8:0] total;
    total = 9'($signed(sample));
    for (int i = 0; i < 4; i++) begin
      if (bits[3-i])
        total = total - 9'($signed(taps[i]));
      else
        total = total + 9'($signed(taps[i]));
    end
    residual = total;
  endfunction

  assign difference[0] = residual(capture_sample_q[0], capture_bits_q[3:0], capture_taps_q);
  assign difference[1] = residual(capture_sample_q[1], capture_bits_q[4:1], capture_taps_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid_q <= 1'b0;
      error_last_q <= 1'b0;
      error_q <= '0;
    end else begin
      error_valid_q <= capture_valid_q;
      error_last_q <= capture_last_q;
      error_q <= difference;
    end
  end

  // square the residuals
  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid_q <= 1'b0;
      square_last_q <= 1'b0;
      square_q <= '0;
    end else begin
      square_valid_q <= error_valid_q;
      square_last_q <= error_valid_q & error_last_q;
      for (int j = 0; j < 2; j++)
        square_q[j] <= 17'($signed(error_q[j]) * $signed(error_q[j]));
    end
  end

  // Accumulate with saturation. The sum restarts at 0 in the cycle after a
  // sector's last step, while err_value still shows the finished sector.
  assign pair_energy = square_valid_q ? 18'(square_q[0]) + 18'(square_q[1]) : 18'd0;
  assign base = update_q ? 32'd0 : energy_q;
  assign sum = 33'(base) + 33'(pair_energy);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= 1'b0;
      energy_q <= '0;
    end else begin
      update_q <= square_last_q;
      energy_q <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

  assign err_update = update_q;
  assign err_value = energy_q;

endmodule
