// ACS state slice
module acs_state
  import sova_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic restart,
  input  logic run_en,
  input  logic cw_end,
  input  logic [3:0][3:0][BM_WIDTH-1:0] branch_metric,
  input  logic [3:0][PM_WIDTH-1:0] predecessor_metric,
  input  logic [3:0][3:0] predecessor_select,
  input  logic [3:0] predecessor_alive,
  output logic [PM_WIDTH-1:0] source_metric,
  output logic [3:0] source_select,
  output logic source_alive,
  output logic [PM_WIDTH-1:0] path_metric,
  output logic alive,
  output logic [RECORD_WIDTH-1:0] record
);

  localparam logic [3:0] S = 4'(STATE);

  // Compare two sums without forming them. sigma(a) <= sigma(b) when
  // sigma(a) - sigma(b) - 1 is negative, and a 4:2 carry-save stage leaves a
  // single carry chain behind the branch metric mux.
  function automatic logic not_above(
    input logic [PM_WIDTH-1:0] metric_a,
    input logic [BM_WIDTH-1:0] branch_a,
    input logic [PM_WIDTH-1:0] metric_b,
    input logic [BM_WIDTH-1:0] branch_b
  );
    logic [PM_WIDTH-1:0] x;
    logic [PM_WIDTH-1:0] y;
    logic [PM_WIDTH-1:0] z;
    logic [PM_WIDTH-1:0] w;
    logic [PM_WIDTH-1:0] sum1;
    logic [PM_WIDTH-1:0] majority1;
    logic [PM_WIDTH-1:0] carry1;
    logic [PM_WIDTH-1:0] sum2;
    logic [PM_WIDTH-1:0] majority2;
    logic [PM_WIDTH-1:0] carry2;
    logic [PM_WIDTH-1:0] total;
    x = metric_a;
    y = PM_WIDTH'(branch_a);
    z = ~metric_b;
    w = ~PM_WIDTH'(branch_b);
    sum1 = x ^ y ^ z;
    majority1 = (x & y) | (x & z) | (y & z);
    carry1 = {majority1[PM_WIDTH-2:0], 1'b0};
    sum2 = sum1 ^ carry1 ^ w;
    majority2 = (sum1 & carry1) | (sum1 & w) | (carry1 & w);
    carry2 = {majority2[PM_WIDTH-2:0], 1'b1};
    total = sum2 + carry2;
    return total[PM_WIDTH-1];
  endfunction

  // detect a long transition run
  function automatic logic alternates(input logic [4:0] bits);
    return (bits == 5'b10101) | (bits == 5'b01010);
  endfunction

  logic [3:0][PM_WIDTH-1:0] sigma_q;
  logic [3:0] select_q;
  logic [3:0] valid_q;

  logic [3:0][BM_WIDTH-1:0] branch;
  logic [3:0][PM_WIDTH-1:0] sigma;
  logic [3:0] valid;
  logic [3:0][3:0] first_wins;
  logic [3:0] select;

  // evaluate each candidate
  for (genvar c = 0; c < 4; c++) begin : g_candidate
    localparam logic [1:0] C = 2'(c);
    localparam logic [4:0] LOW = {C[0], C[1], S[1], S[2], S[3]};
    localparam logic RUN_LOW = alternates(LOW);
    localparam logic RUN_HIGH = alternates({~C[0], LOW[4:1]});

    logic predecessor_d1;
    logic run_break;

    // select the branch by survivor
    always_comb begin
      branch[c] = '0;
      for (int d = 0; d < 4; d++)
        branch[c] = branch[c] | ({BM_WIDTH{predecessor_select[c][d]}} & branch_metric[c][d]);
    end

    // apply the run and parity masks
    assign predecessor_d1 = predecessor_select[c][2] | predecessor_select[c][3];
    assign run_break = run_en & (RUN_LOW | (RUN_HIGH & (predecessor_d1 != C[0])));
    assign valid[c] = predecessor_alive[c] & ~run_break & ~(cw_end & S[0]);

    assign sigma[c] = predecessor_metric[c] + PM_WIDTH'(branch[c]);
  end

  // compare candidates pairwise
  always_comb begin
    first_wins = '0;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        first_wins[a][b] = not_above(predecessor_metric[a], branch[a], predecessor_metric[b], branch[b]);
  end

  // choose the survivor, 0 when dead
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      select[c] = (c == 0) ? (valid[0] | ~(valid[1] | valid[2] | valid[3])) : valid[c];
      for (int o = 0; o < 4; o++) begin
        if (o < c)
          select[c] = select[c] & (~valid[o] | ~first_wins[o][c]);
        else if (o > c)
          select[c] = select[c] & (~valid[o] | first_wins[c][o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sigma_q <= '0;
      select_q <= 4'b0001;
      valid_q <= S[0] ? 4'b0000 : 4'b0001;
    end else begin
      sigma_q <= sigma;
      select_q <= select;
      valid_q <= valid;
    end
  end

  // offer start values on a restart
  always_comb begin
    path_metric = '0;
    for (int c = 0; c < 4; c++)
      path_metric = path_metric | ({PM_WIDTH{select_q[c]}} & sigma_q[c]);
  end

  assign alive = |valid_q;
  assign source_metric = restart ? '0 : path_metric;
  assign source_select = restart ? 4'b0001 : select_q;
  assign source_alive = restart ? ~S[0] : alive;

  // measure distances for the record
  logic [3:1][PM_WIDTH-1:0] other_sigma;
  logic [3:1] other_valid;
  logic [3:1][PM_WIDTH-1:0] distance;
  logic [3:1][CODE_WIDTH-1:0] code;
  logic [CODE_WIDTH-1:0] code_newer;
  logic [CODE_WIDTH-1:0] code_older;
  logic [1:0] chosen;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      other_sigma[k] = '0;
      other_valid[k] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        other_sigma[k] = other_sigma[k] | ({PM_WIDTH{select_q[c]}} & sigma_q[c ^ k]);
        other_valid[k] = other_valid[k] | (select_q[c] & valid_q[c ^ k]);
      end
      distance[k] = other_sigma[k] - path_metric;
      code[k] = other_valid[k] ? compand(distance[k]) : 3'd7;
    end
  end

  assign code_newer = (code[2] < code[3]) ? code[2] : code[3];
  assign code_older = (code[1] < code[3]) ? code[1] : code[3];
  assign chosen = {select_q[3] | select_q[2], select_q[3] | select_q[1]};
  assign record = {code_older, code_newer, chosen};

endmodule
