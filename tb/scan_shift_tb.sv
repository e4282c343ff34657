// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_BITS = 8192;
  localparam int REPORT_LIMIT = 4;

  logic        clk_det;
  logic        clk_cfg;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        smp_ready;
  logic        apr_ready;
  logic        ext_valid;
  logic [1:0]  ext_bit;
  logic [11:0] ext_llr;
  logic        ext_first;
  logic        ext_last;
  logic [15:0] cfg_rdata;
  logic        cfg_ack;

  // Shift with both resets released and every other input held low
  sova_detector dut (
    .clk_det   (clk_det),
    .rst_det_n (1'b1),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (16'h0000),
    .smp_first (1'b0),
    .smp_last  (1'b0),
    .apr_valid (1'b0),
    .apr_ready (apr_ready),
    .apr_llr   (12'h000),
    .ext_valid (ext_valid),
    .ext_ready (1'b0),
    .ext_bit   (ext_bit),
    .ext_llr   (ext_llr),
    .ext_first (ext_first),
    .ext_last  (ext_last),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (6'h00),
    .cfg_wdata (16'h0000),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int seed;

  // Keep each chain's pattern here, not in the task, because Verilator shares
  // a large local array of a task between its forked calls.
  bit sent [CHAINS][MAX_BITS];
  int unsigned state [CHAINS];

  // Run both clocks at 100 MHz, clk_cfg at an odd phase
  initial begin
    clk_det = 1'b0;
    forever #(HALF_PERIOD_NS) clk_det = ~clk_det;
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_PHASE_NS);
    forever #(HALF_PERIOD_NS) clk_cfg = ~clk_cfg;
  end

  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  // Shift a pseudo-random pattern through one chain and check what leaves it
  // Each bit is driven after a falling edge and must reach scan_out by the
  // falling edge that comes length cycles later.
  task automatic shift_chain(input int chain);
    logic expected;
    state[chain] = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (chain * 32'h27D4_EB2F);
    for (int cycle = 0; cycle < length[chain] + EXTRA_BITS; cycle++) begin
      if (chain == CFG_CHAIN)
        @(negedge clk_cfg);
      else
        @(negedge clk_det);
      if (cycle >= length[chain]) begin
        expected = sent[chain][cycle - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("scan_shift: MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
        end
      end
      state[chain] = next_random(state[chain]);
      sent[chain][cycle] = state[chain][7];
      scan_in[chain] = state[chain][7];
    end
  endtask

  initial begin
    int failed;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Read the chain map
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "scan_shift: no +length%0d or +invert%0d given", chain, chain);
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_BITS)
        $fatal(1, "scan_shift: chain %0d length %0d out of range", chain, length[chain]);
      invert[chain] = value[0];
    end
    $display("scan_shift: shifting %0d chains at 100 MHz, seed %0d", CHAINS, seed);

    // Shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != EXTRA_BITS)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatch");
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

// Kit scan flop with a late output
// The kit's models switch in zero time, so a flop could sample its neighbour
// on the chain after the same clock edge has already changed it. QN is
// updated in the non-blocking region to avoid that race: by then every clock
// edge has reached its flops through the zero-delay tree. A delay on QN would
// serve too, but made the run a hundred times slower.
module delayed_scan_flop #(
  parameter int DRIVE = 1
) (
  output logic QN,
  input  wire  D,
  input  wire  SE,
  input  wire  SI,
  input  wire  CLK
);

  wire cell_qn;

  if (DRIVE == 1) begin : g_x1
    SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 2) begin : g_x2
    SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 3) begin : g_x3
    SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else begin : g_x4
    SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end

  always @(cell_qn)
    QN <= cell_qn;

endmodule
