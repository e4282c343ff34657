// Traceback pass engine
module pass_engine
  import sova_pkg::*;
#(
  parameter int WINDOW_BITS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic pass_start,
  input  logic [3:0] start_state,
  input  logic read_issue,
  input  logic read_decode,
  input  logic [1:0] read_bank,
  input  logic [4:0] read_word,
  input  logic [NUM_BANKS-1:0][WORD_WIDTH-1:0] bank_data,
  output logic result_present,
  output logic [1:0] result_bits,
  output logic [1:0][CODE_WIDTH-1:0] result_codes,
  output logic result_valid,
  output logic result_first,
  output logic result_last,
  output logic result_copy
);

  localparam int SLOTS = WINDOW_BITS / 2;
  localparam int HELD_WIDTH = BIT_COPY + 1;

  logic gclk;
  logic advance;
  logic [HELD_WIDTH-1:0] macro_word;
  logic [HELD_WIDTH-1:0] word;
  logic [NUM_STATES-1:0][RECORD_WIDTH-1:0] records;
  logic word_restart;
  logic [3:0] word_state;
  logic [RECORD_WIDTH-1:0] main_record;
  logic in_range;
  logic spawn;
  logic end_spawn;
  logic survive;
  logic [1:0][CODE_TOP-1:0] hit;

  logic pending_q;
  logic pending_decode_q;
  logic [1:0] pending_bank_q;
  logic [4:0] pending_word_q;
  logic macro_fresh_q;
  logic [HELD_WIDTH-1:0] held_q;
  logic [3:0] main_state_q;
  logic [SLOTS-1:0][1:0] tracker_valid_q;
  logic [SLOTS-1:0][1:0][3:0] tracker_state_q;
  logic [SLOTS-1:0][1:0][CODE_WIDTH-1:0] tracker_code_q;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  assign advance = pipe_en & ~rst;

  // note the read issued at this advance
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_q <= 1'b0;
      pending_decode_q <= 1'b0;
      pending_bank_q <= '0;
      pending_word_q <= '0;
    end else begin
      pending_q <= read_issue;
      pending_decode_q <= read_decode;
      pending_bank_q <= read_bank;
      pending_word_q <= read_word;
    end
  end

  // The macro output is valid only in the cycle after the read, so hold it
  // there in case the pipeline stalls before the word is used.
  assign macro_word = bank_data[pending_bank_q][HELD_WIDTH-1:0];
  assign word = macro_fresh_q ? macro_word : held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_fresh_q <= 1'b0;
      held_q <= '0;
    end else begin
      macro_fresh_q <= read_issue;
      if (macro_fresh_q)
        held_q <= macro_word;
    end
  end

  // split the word
  assign records = word[NUM_STATES*RECORD_WIDTH-1:0];
  assign word_restart = word[BIT_RESTART];
  assign word_state = word[BIT_STATE_LO +: 4];
  assign main_record = records[main_state_q];

  // follow the main path
  always_ff @(posedge gclk) begin
    if (rst)
      main_state_q <= '0;
    else if (pass_start)
      main_state_q <= start_state;
    else if (pending_q)
      main_state_q <= word_restart ? word_state : predecessor(main_state_q, main_record[1:0]);
  end

  // Start two trackers a word in the last SLOTS converge words and in every
  // decode word. A restart word ends every tracker and starts three from its
  // end entries, the third one place on, as there are only two places a word.
  assign in_range = pending_q & ~pass_start & (pending_decode_q | (pending_word_q < 5'(SLOTS)));
  assign spawn = in_range & ~word_restart;
  assign end_spawn = in_range & word_restart;
  assign survive = pending_q & ~word_restart & ~pass_start;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tracker_valid_q <= '0;
      tracker_state_q <= '0;
      tracker_code_q <= '0;
    end else begin
      // start on the paths that flip the newer and the older bit
      tracker_valid_q[0] <= {2{spawn | end_spawn}};
      if (word_restart) begin
        tracker_state_q[0][0] <= records[0][3:0];
        tracker_state_q[0][1] <= records[1][3:0];
        tracker_code_q[0][0] <= records[0][6:4];
        tracker_code_q[0][1] <= records[1][6:4];
      end else begin
        tracker_state_q[0][0] <= predecessor(main_state_q, main_record[1:0] ^ 2'b10);
        tracker_state_q[0][1] <= predecessor(main_state_q, main_record[1:0] ^ 2'b01);
        tracker_code_q[0][0] <= main_record[4:2];
        tracker_code_q[0][1] <= main_record[7:5];
      end

      // start the third end tracker in the second place
      tracker_valid_q[1][0] <= end_spawn | (tracker_valid_q[0][0] & survive);
      tracker_state_q[1][0] <= word_restart ? records[2][3:0]
                                            : predecessor(tracker_state_q[0][0], records[tracker_state_q[0][0]][1:0]);
      tracker_code_q[1][0] <= word_restart ? records[2][6:4] : tracker_code_q[0][0];
      tracker_valid_q[1][1] <= tracker_valid_q[0][1] & survive;
      tracker_state_q[1][1] <= predecessor(tracker_state_q[0][1], records[tracker_state_q[0][1]][1:0]);
      tracker_code_q[1][1] <= tracker_code_q[0][1];

      // move the others one step back
      for (int i = 2; i < SLOTS; i++) begin
        for (int k = 0; k < 2; k++) begin
          tracker_valid_q[i][k] <= tracker_valid_q[i-1][k] & survive;
          tracker_state_q[i][k] <= predecessor(tracker_state_q[i-1][k], records[tracker_state_q[i-1][k]][1:0]);
          tracker_code_q[i][k] <= tracker_code_q[i-1][k];
        end
      end
    end
  end

  // For each threshold, find a tracker off the main path at or below it.
  // State bit 2 holds a(2m) and bit 3 holds a(2m+1).
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int v = 0; v < CODE_TOP; v++) begin
        hit[b][v] = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
          for (int k = 0; k < 2; k++) begin
            hit[b][v] = hit[b][v] | (tracker_valid_q[i][k] & (tracker_state_q[i][k][b+2] ^ main_state_q[b+2]) & (tracker_code_q[i][k] <= 3'(v)));
          end
        end
      end
    end
  end

  // take the lowest threshold hit
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      result_codes[b] = 3'(CODE_TOP);
      for (int v = CODE_TOP - 1; v >= 0; v--) begin
        if (hit[b][v])
          result_codes[b] = 3'(v);
      end
    end
  end

  // report the step of this word
  assign result_present = advance & pending_q & pending_decode_q;
  assign result_bits = main_state_q[3:2];
  assign result_valid = word[BIT_VALID];
  assign result_first = word[BIT_FIRST];
  assign result_last = word[BIT_LAST];
  assign result_copy = word[BIT_COPY];

endmodule
