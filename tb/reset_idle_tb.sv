// Reset check with idle streams
`timescale 1ns/1ps

module reset_idle_tb;

  localparam real DET_PERIOD_NS = 1.111;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int DET_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int PROGRESS_STRIDE = 100;
  localparam int REPORT_LIMIT = 12;
  localparam int ACK_TIMEOUT = 100;
  localparam int LAST_ADDRESS = 6'h12;
  localparam int SECTOR_PAIRS = 64;
  localparam int DRAIN_CYCLES = 400;
  localparam int SWEEP_PHASES = 20;
  localparam int SWEEP_RESET_CYCLES = 40;
  localparam logic [5:0] ADDR_TAP0 = 6'h04;
  localparam logic [15:0] TAP0_RESET = 16'h0010;

  logic        clk_det;
  logic        rst_det_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [15:0] smp_data;
  logic        smp_first;
  logic        smp_last;
  logic        apr_valid;
  logic        apr_ready;
  logic [11:0] apr_llr;
  logic        ext_valid;
  logic        ext_ready;
  logic [1:0]  ext_bit;
  logic [11:0] ext_llr;
  logic        ext_first;
  logic        ext_last;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic        cfg_ack;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sova_detector dut (
    .clk_det   (clk_det),
    .rst_det_n (rst_det_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_last  (smp_last),
    .apr_valid (apr_valid),
    .apr_ready (apr_ready),
    .apr_llr   (apr_llr),
    .ext_valid (ext_valid),
    .ext_ready (ext_ready),
    .ext_bit   (ext_bit),
    .ext_llr   (ext_llr),
    .ext_first (ext_first),
    .ext_last  (ext_last),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit checking;
  int det_cycle;
  int cfg_cycle;
  int failures;
  string first_failure;
  int pairs_out;
  int cfg_acks;
  int det_acks;
  bit det_ack_last;
  bit det_reset_last;
  bit det_ack_in_reset;
  realtime det_ack_time;

  // Drive both clocks, clk_cfg at an odd phase
  initial begin
    clk_det = 1'b0;
    forever #(DET_PERIOD_NS / 2.0) clk_det = ~clk_det;
  end

  initial begin
    clk_cfg = 1'b0;
    #1.7;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  task automatic report_failure(input string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= REPORT_LIMIT)
      $display("reset_idle: %s", text);
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic check_known(input bit unknown, input string name, input string clock_name, input int at_cycle);
    if (unknown)
      report_failure($sformatf("%s unknown at %s cycle %0d after release", name, clock_name, at_cycle));
  endtask

  // Make one access on the four-phase port
  task automatic access_register(input bit write, input logic [5:0] address, input logic [15:0] data,
                                 output logic [15:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      report_failure($sformatf("no acknowledge for an access of register %02h", address));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    cfg_we = 1'b0;
  endtask

  // Read one register through the four-phase port
  task automatic read_register(input logic [5:0] address);
    int waited;
    @(negedge clk_cfg);
    cfg_addr = address;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      report_failure($sformatf("no acknowledge for a read of register %02h", address));
    else if ($isunknown(cfg_rdata))
      $display("reset_idle: register %02h reads %h", address, cfg_rdata);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  // Check the clk_det outputs between edges
  always @(negedge clk_det) begin
    if (checking) begin
      det_cycle++;
      check_known($isunknown(smp_ready), "smp_ready", "clk_det", det_cycle);
      check_known($isunknown(apr_ready), "apr_ready", "clk_det", det_cycle);
      check_known($isunknown(ext_valid), "ext_valid", "clk_det", det_cycle);
      check_known($isunknown(ext_first), "ext_first", "clk_det", det_cycle);
      check_known($isunknown(ext_last), "ext_last", "clk_det", det_cycle);
      check_known($isunknown(ext_bit), "ext_bit", "clk_det", det_cycle);
      check_known($isunknown(ext_llr), "ext_llr", "clk_det", det_cycle);
    end
  end

  // Watch the clk_det side of the register port
  // No port shows when clk_det performs an access, so these probes read the acknowledge level that the register
  // file raises in that cycle and the synchronized detector reset that it saw.
  always @(negedge clk_det) begin
    if (dut.acknowledge === 1'b1 && !det_ack_last) begin
      det_acks++;
      det_ack_in_reset = det_reset_last;
      det_ack_time = $realtime;
    end
    det_ack_last = dut.acknowledge === 1'b1;
    det_reset_last = dut.rst_det !== 1'b0;
  end

  always @(posedge cfg_ack)
    cfg_acks++;

  // Place the reset 0.6 ns apart where clk_det performs the access, then 8 ns apart while it is acknowledged
  function automatic real sweep_offset(int phase);
    if (phase < 16)
      return 0.37 + 0.6 * phase;
    return 9.37 + 8.0 * (phase - 15);
  endfunction

  // Reset the detector at 20 phases of a register access
  // An access that clk_det performed before the reset returns the old TAP0 or leaves the reset value behind,
  // and one performed after it returns the reset value or leaves the written one.
  task automatic sweep_detector_reset(input bit write);
    int before_count;
    before_count = 0;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      realtime release_time;
      real offset;
      int cfg_acks_before;
      int det_acks_before;
      bit performed_before;
      logic [15:0] rdata;
      logic [15:0] actual;
      logic [15:0] expected;
      string what;
      string when;

      access_register(1'b1, ADDR_TAP0, 16'h0005, rdata);
      repeat (4) @(posedge clk_cfg);
      offset = sweep_offset(phase);
      what = $sformatf("%s of TAP0 with rst_det_n %0.2f ns after cfg_req", access_name(write), offset);
      cfg_acks_before = cfg_acks;
      det_acks_before = det_acks;

      fork
        access_register(write, ADDR_TAP0, 16'h0025, rdata);
        begin
          @(posedge cfg_req);
          #(offset);
          rst_det_n = 1'b0;
          repeat (SWEEP_RESET_CYCLES) @(posedge clk_det);
          #(0.25 * DET_PERIOD_NS);
          release_time = $realtime;
          rst_det_n = 1'b1;
        end
      join
      repeat (4) @(posedge clk_cfg);

      // Check that clk_det performed the access once and out of reset
      if (det_acks - det_acks_before != 1)
        report_failure($sformatf("%s: clk_det acknowledged %0d times", what, det_acks - det_acks_before));
      if (cfg_acks - cfg_acks_before != 1)
        report_failure($sformatf("%s: cfg_ack rose %0d times", what, cfg_acks - cfg_acks_before));
      if (det_ack_in_reset)
        report_failure($sformatf("%s: performed while the detector was in reset", what));

      // Check the value against the time clk_det performed the access
      performed_before = det_ack_time < release_time;
      if (write) begin
        access_register(1'b0, ADDR_TAP0, 16'h0000, actual);
        expected = performed_before ? TAP0_RESET : 16'h0025;
      end else begin
        actual = rdata;
        expected = performed_before ? 16'h0005 : TAP0_RESET;
      end
      when = "after";
      if (performed_before)
        when = "before";
      if (actual !== expected)
        report_failure($sformatf("%s: TAP0 %h, expected %h for an access performed %s the reset", what, actual,
                                 expected, when));
      before_count += performed_before;
    end
    $display("reset_idle: rst_det_n swept over a %s, %0d of %0d performed before the reset", access_name(write),
             before_count, SWEEP_PHASES);
    if (before_count == 0 || before_count == SWEEP_PHASES)
      report_failure($sformatf("the sweep over a %s performed it %0d times before the reset and %0d after",
                               access_name(write), before_count, SWEEP_PHASES - before_count));
  endtask

  // Count the output pairs taken
  always @(posedge clk_det)
    if (checking && ext_valid === 1'b1 && ext_ready === 1'b1)
      pairs_out++;

  // Check the clk_cfg outputs between edges
  always @(negedge clk_cfg) begin
    if (checking) begin
      cfg_cycle++;
      check_known($isunknown(cfg_ack), "cfg_ack", "clk_cfg", cfg_cycle);
      check_known($isunknown(cfg_rdata), "cfg_rdata", "clk_cfg", cfg_cycle);
    end
  end

  initial begin
    // Hold both streams and the register port idle
    smp_valid = 1'b0;
    smp_data = '0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    apr_valid = 1'b0;
    apr_llr = '0;
    ext_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_det_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("reset_idle: resets held for %0d clk_det and %0d clk_cfg cycles, streams idle, ext_ready high",
             DET_RESET_CYCLES, CFG_RESET_CYCLES);

    // Release each reset between clock edges
    fork
      begin
        repeat (DET_RESET_CYCLES) @(posedge clk_det);
        #(0.25 * DET_PERIOD_NS);
        rst_det_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #1.3;
        rst_cfg_n = 1'b1;
      end
    join
    $display("reset_idle: [%0.1f ns] both resets released", $realtime);

    // Run idle and watch the outputs
    checking = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_det);
      if (cycle % PROGRESS_STRIDE == 0)
        $display("reset_idle: %0d clk_det cycles, %0d failures; smp_ready %b apr_ready %b ext_valid %b cfg_ack %b",
                 cycle, failures, smp_ready, apr_ready, ext_valid, cfg_ack);
    end

    // Read every register, counters and status included
    $display("reset_idle: reading registers 00 to %02h", LAST_ADDRESS);
    for (int address = 0; address <= LAST_ADDRESS; address++)
      read_register(6'(address));

    // Send one sector, so that state left by the reset reaches the outputs
    $display("reset_idle: sending one sector of %0d pairs", SECTOR_PAIRS);
    for (int pair = 0; pair < SECTOR_PAIRS; pair++) begin
      @(negedge clk_det);
      smp_valid = 1'b1;
      smp_data = {8'(pair[0] ? 8'sd12 : -8'sd12), 8'(pair[1] ? 8'sd20 : -8'sd20)};
      smp_first = pair == 0;
      smp_last = pair == SECTOR_PAIRS - 1;
      do @(posedge clk_det); while (smp_ready !== 1'b1);
    end
    @(negedge clk_det);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    for (int cycle = 0; cycle < DRAIN_CYCLES && pairs_out < SECTOR_PAIRS; cycle++)
      @(posedge clk_det);
    $display("reset_idle: %0d of %0d output pairs taken", pairs_out, SECTOR_PAIRS);
    if (pairs_out != SECTOR_PAIRS)
      report_failure($sformatf("only %0d of %0d output pairs left the detector", pairs_out, SECTOR_PAIRS));
    checking = 1'b0;

    // Reset the detector across register accesses
    $display("reset_idle: resetting the detector at %0d phases of a read and of a write", SWEEP_PHASES);
    sweep_detector_reset(1'b0);
    sweep_detector_reset(1'b1);

    if (failures == 0) begin
      $display("RESET CHECK PASS: no output unknown in %0d clk_det and %0d clk_cfg cycles after release",
               det_cycle, cfg_cycle);
      $finish;
    end else begin
      $display("RESET CHECK FAIL: %0d failures, first: %s", failures, first_failure);
      $fatal(1, "reset check failed");
    end
  end

endmodule
