// Detector constants
package sova_pkg;

  // trellis
  localparam int NUM_STATES = 16;
  localparam int PM_WIDTH = 10;
  localparam int BM_WIDTH = 7;
  localparam int BM_MAX = 100;
  localparam int NUM_BRANCHES = 128;

  // records and decision words
  localparam int CODE_WIDTH = 3;
  localparam int CODE_TOP = 7;
  localparam int RECORD_WIDTH = 8;
  localparam int WORD_WIDTH = 138;
  localparam int BIT_VALID = 128;
  localparam int BIT_RESTART = 129;
  localparam int BIT_LAST = 130;
  localparam int BIT_FIRST = 131;
  localparam int BIT_STATE_LO = 132;
  localparam int BIT_COPY = 136;

  // traceback memory
  localparam int EPOCH_WORDS = 32;
  localparam int NUM_BANKS = 4;
  localparam int BANK_SLICES = 3;
  localparam int SLICE_WIDTH = 46;

  // delay line
  localparam int DELAY_WORD_WIDTH = 28;
  localparam int NUM_DELAY_RAMS = 4;

  // advances from the input register to the decision-word register
  localparam int FRONT_STAGES = 6;

  // table entries
  localparam int TABLE_ENTRIES = 32;
  localparam int TABLE_WIDTH = 12;
  localparam int RAW_ENTRIES = 16;

  // reliability code value, as in the compand table
  function automatic logic [4:0] code_value(input logic [2:0] code);
    case (code)
      3'd0: code_value = 5'd0;
      3'd1: code_value = 5'd1;
      3'd2: code_value = 5'd2;
      3'd3: code_value = 5'd4;
      3'd4: code_value = 5'd6;
      3'd5: code_value = 5'd9;
      3'd6: code_value = 5'd14;
      default: code_value = 5'd20;
    endcase
  endfunction

  // compand a distance
  function automatic logic [CODE_WIDTH-1:0] compand(input logic [PM_WIDTH-1:0] distance);
    if (distance >= PM_WIDTH'(20))
      return 3'd7;
    else if (distance >= PM_WIDTH'(14))
      return 3'd6;
    else if (distance >= PM_WIDTH'(9))
      return 3'd5;
    else if (distance >= PM_WIDTH'(6))
      return 3'd4;
    else if (distance >= PM_WIDTH'(4))
      return 3'd3;
    else if (distance >= PM_WIDTH'(2))
      return 3'd2;
    return {2'b00, distance[0]};
  endfunction

  // predecessor of a state for candidate c = {a(2n-2), a(2n-3)}
  function automatic logic [3:0] predecessor(input logic [3:0] state, input logic [1:0] candidate);
    predecessor = {state[1], candidate[1], candidate[0], state[0] ^ state[3] ^ state[2]};
  endfunction

endpackage
