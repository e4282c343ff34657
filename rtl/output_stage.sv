// Extrinsic output stage
module output_stage
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic step_present,
  input  logic [1:0] step_bits,
  input  logic [1:0][CODE_WIDTH-1:0] step_codes,
  input  logic step_valid,
  input  logic step_first,
  input  logic step_last,
  input  logic step_copy,
  input  logic [5:0] delayed_la0,
  input  logic [5:0] delayed_la1,
  input  logic ext_ready,
  output logic step_push,
  output logic ext_valid,
  output logic [1:0] ext_bit,
  output logic [11:0] ext_llr,
  output logic ext_first,
  output logic ext_last,
  output logic out_room,
  output logic out_copy,
  output logic out_copy_valid,
  output logic last_out
);

  // out_room is registered from the FIFO count after this cycle's push and
  // pop, so an advance always finds a free entry. A pair pushed at one edge
  // moves on to the skid buffer at the next, and two entries carry one pair
  // a cycle.
  localparam int FIFO_DEPTH = 2;
  localparam int PAIR_WIDTH = 16;

  logic advance;
  logic [PAIR_WIDTH-1:0] pair;
  logic [5:0] ext_low;
  logic [5:0] ext_high;
  logic fifo_pop;
  logic [1:0] fifo_count_next;
  logic [PAIR_WIDTH-1:0] fifo_head;

  logic [FIFO_DEPTH-1:0][PAIR_WIDTH-1:0] fifo_q;
  logic write_pointer_q;
  logic read_pointer_q;
  logic [1:0] fifo_count_q;
  logic out_room_q;
  logic main_valid_q;
  logic spare_valid_q;
  logic [PAIR_WIDTH-1:0] main_q;
  logic [PAIR_WIDTH-1:0] spare_q;
  logic out_copy_q;
  logic out_copy_valid_q;

  // Turn a reliability code into an extrinsic LLR. At the top code the
  // distance is only a lower bound, so a sign against the decision is unsafe.
  function automatic logic [5:0] extrinsic(input logic decision, input logic [CODE_WIDTH-1:0] code, input logic [5:0] apriori);
    logic signed [6:0] level;
    logic signed [6:0] difference;
    logic signed [6:0] limited;
    level = decision ? -$signed({2'b00, code_value(code)}) : $signed({2'b00, code_value(code)});
    difference = level - 7'($signed(apriori));
    if (difference > 7'sd31)
      limited = 7'sd31;
    else if (difference < -7'sd31)
      limited = -7'sd31;
    else
      limited = difference;
    if (code == 3'(CODE_TOP) && (decision ? limited > 7'sd0 : limited < 7'sd0))
      limited = 7'sd0;
    extrinsic = limited[5:0];
  endfunction

  assign advance = pipe_en & ~rst;

  // form the output pair
  assign ext_low = extrinsic(step_bits[0], step_codes[0], delayed_la0);
  assign ext_high = extrinsic(step_bits[1], step_codes[1], delayed_la1);
  assign pair = {step_last, step_first, ext_high, ext_low, step_bits};
  assign step_push = advance & step_present & step_valid;

  // The input stage ends a pad run in the cycle that pushes a last step, so
  // this pulse is not registered.
  assign last_out = step_push & step_last;

  // queue pairs for the skid buffer
  assign fifo_head = fifo_q[read_pointer_q];
  assign fifo_pop = (fifo_count_q != 2'd0) & ~spare_valid_q;
  assign fifo_count_next = fifo_count_q + 2'(step_push) - 2'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      fifo_count_q <= '0;
      out_room_q <= 1'b1;
    end else begin
      if (step_push) begin
        fifo_q[write_pointer_q] <= pair;
        write_pointer_q <= ~write_pointer_q;
      end
      if (fifo_pop)
        read_pointer_q <= ~read_pointer_q;
      fifo_count_q <= fifo_count_next;
      out_room_q <= fifo_count_next < 2'(FIFO_DEPTH);
    end
  end

  // Skid buffer on ext_ready. Only this buffer sees ext_ready, and the FIFO
  // refills it from registers, so a pair is never lost or sent twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      main_q <= '0;
      spare_q <= '0;
    end else if (~main_valid_q | ext_ready) begin
      if (spare_valid_q) begin
        main_q <= spare_q;
        spare_valid_q <= 1'b0;
      end else begin
        main_valid_q <= fifo_pop;
        if (fifo_pop)
          main_q <= fifo_head;
      end
    end else if (fifo_pop) begin
      spare_valid_q <= 1'b1;
      spare_q <= fifo_head;
    end
  end

  assign ext_valid = main_valid_q;
  assign ext_bit = main_q[1:0];
  assign ext_llr = main_q[13:2];
  assign ext_first = main_q[14];
  assign ext_last = main_q[15];
  assign out_room = out_room_q;

  // track the copy of the last step that passed, pads included
  always_ff @(posedge clk) begin
    if (rst) begin
      out_copy_q <= 1'b0;
      out_copy_valid_q <= 1'b0;
    end else if (advance & step_present) begin
      out_copy_q <= step_copy;
      out_copy_valid_q <= 1'b1;
    end
  end

  assign out_copy = out_copy_q;
  assign out_copy_valid = out_copy_valid_q;

endmodule
