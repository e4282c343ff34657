// Best state search over two advances
module best_state
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [NUM_STATES-1:0][PM_WIDTH-1:0] path_metric,
  input  logic [NUM_STATES-1:0] alive,
  output logic [3:0] best_next,
  output logic [2:0][RECORD_WIDTH-1:0] end_entry,
  output logic [3:0] best
);

  typedef struct packed {
    logic alive;
    logic [3:0] state;
    logic [PM_WIDTH-1:0] metric;
  } entrant_t;

  // prefer the lower state on a tie
  function automatic entrant_t pick(input entrant_t low, input entrant_t high);
    logic [PM_WIDTH-1:0] difference;
    difference = high.metric - low.metric;
    if (high.alive & (~low.alive | difference[PM_WIDTH-1]))
      return high;
    return low;
  endfunction

  entrant_t [NUM_STATES-1:0] entrant;
  entrant_t [7:0] pair_winner;
  entrant_t [3:0] group_winner;
  entrant_t [3:0] group_q;
  entrant_t [1:0] low_winner;
  entrant_t [1:0] high_winner;
  entrant_t [1:0] low_q;
  entrant_t [1:0] high_q;
  entrant_t [1:0] half_winner;
  entrant_t final_winner;
  entrant_t [2:0] clear_side;
  entrant_t [2:0] set_side;
  logic [3:0] best_q;

  // reduce sixteen states to four
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++)
      entrant[s] = '{alive: alive[s], state: 4'(s), metric: path_metric[s]};
    for (int i = 0; i < 8; i++)
      pair_winner[i] = pick(entrant[2 * i], entrant[2 * i + 1]);
    for (int i = 0; i < 4; i++)
      group_winner[i] = pick(pair_winner[2 * i], pair_winner[2 * i + 1]);
    for (int i = 0; i < 2; i++) begin
      low_winner[i] = pick(pair_winner[4 * i], pair_winner[4 * i + 2]);
      high_winner[i] = pick(pair_winner[4 * i + 1], pair_winner[4 * i + 3]);
    end
  end

  // After reset every group holds metric 0 with its even states alive.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++)
        group_q[i] <= '{alive: 1'b1, state: 4'(4 * i), metric: '0};
      low_q <= '0;
      high_q <= '0;
    end else begin
      group_q <= group_winner;
      low_q <= low_winner;
      high_q <= high_winner;
    end
  end

  // reduce four states to one
  always_comb begin
    for (int i = 0; i < 2; i++)
      half_winner[i] = pick(group_q[2 * i], group_q[2 * i + 1]);
    final_winner = pick(half_winner[0], half_winner[1]);
  end

  // Find the best state on each side of state bits 3, 2 and 1. Pairs hold
  // states 2i and 2i+1 and groups states 4i to 4i+3.
  always_comb begin
    clear_side[0] = half_winner[0];
    set_side[0] = half_winner[1];
    clear_side[1] = pick(group_q[0], group_q[2]);
    set_side[1] = pick(group_q[1], group_q[3]);
    clear_side[2] = pick(low_q[0], low_q[1]);
    set_side[2] = pick(high_q[0], high_q[1]);
  end

  // Describe the best final state that decides each bit the other way. Both
  // differences are formed ahead of the best state's bit, which only selects.
  for (genvar e = 0; e < 3; e++) begin : g_end
    logic [PM_WIDTH-1:0] set_gap;
    logic [PM_WIDTH-1:0] clear_gap;
    logic [PM_WIDTH-1:0] gap;
    entrant_t other;

    assign set_gap = set_side[e].metric - clear_side[e].metric;
    assign clear_gap = clear_side[e].metric - set_side[e].metric;
    assign other = final_winner.state[3 - e] ? clear_side[e] : set_side[e];
    assign gap = final_winner.state[3 - e] ? clear_gap : set_gap;
    assign end_entry[e] = other.alive ? {1'b0, compand(gap), other.state} : {1'b0, 3'(CODE_TOP), 4'd0};
  end

  always_ff @(posedge clk) begin
    if (rst)
      best_q <= '0;
    else
      best_q <= final_winner.state;
  end

  assign best_next = final_winner.state;
  assign best = best_q;

endmodule
