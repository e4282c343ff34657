// Counter wrap and error-energy saturation
`timescale 1ns/1ps

module limits_tb;

  localparam real DET_HALF_NS = 0.5555;
  localparam real CFG_HALF_NS = 2.5;
  localparam int CFG_TIMEOUT = 400;
  localparam int DRAIN_CYCLES = 400;
  localparam int SETTLE_CYCLES = 100;
  localparam longint WATCHDOG_CYCLES = 2_000_000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [5:0] ADDR_CW_LEN = 6'h02;
  localparam logic [5:0] ADDR_TAP0 = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h0A;
  localparam logic [5:0] ADDR_CW_COUNT_LO = 6'h0C;
  localparam logic [5:0] ADDR_CW_COUNT_HI = 6'h0D;
  localparam logic [5:0] ADDR_SEC_COUNT_LO = 6'h0E;
  localparam logic [5:0] ADDR_SEC_COUNT_HI = 6'h0F;
  localparam logic [5:0] ADDR_ERR_LO = 6'h10;
  localparam logic [5:0] ADDR_ERR_HI = 6'h11;
  localparam logic [5:0] ADDR_TABLE_COMMIT = 6'h12;

  // Counter stimulus
  localparam int CW_LEN = 40;
  localparam int COUNT_PAIRS = 100;
  localparam int COUNT_CODEWORDS = 5;
  localparam int TRAFFIC_SECTORS = 8;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam logic [31:0] CW_PRELOAD = 32'hFFFF_FFF8;
  localparam logic [31:0] SEC_PRELOAD = 32'hFFFF_FFFE;
  localparam logic [31:0] CW_TRAFFIC_PRELOAD = 32'hFFFF_FFF4;
  localparam logic [31:0] SEC_TRAFFIC_PRELOAD = 32'hFFFF_FFFA;

  // With all four taps at 0 every bit of sample -128 adds 2^14 to the sum,
  // so a pair adds 2^15 and 2^17 pairs reach 2^32.
  localparam logic [7:0] EXTREME_SAMPLE = 8'h80;
  localparam longint PAIR_ENERGY = 64'd32768;
  localparam int BELOW_PAIRS = 131_071;
  localparam int REACH_PAIRS = 131_072;
  localparam int BEYOND_PAIRS = 131_200;
  localparam int SHORT_PAIRS = 64;

  // DUT ports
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

  int cfg_port_errors;

  sova_cfg_checker cfg_checker (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .rst_det_n   (rst_det_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .error_count (cfg_port_errors)
  );

  string test_list;
  string test_names [$];
  int error_count;
  string first_error;
  longint cycle;
  int pairs_in;
  int pairs_out;
  int firsts_out;
  int lasts_out;
  int checks;
  int unsigned noise;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    // Stop this process here, because the run ends only at the end of the time step
    forever
      #1000;
  endtask

  task automatic report_error(input string text);
    $display("[%0.1f ns] ERROR %s", $realtime, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endtask

  // Generate both clocks
  initial begin
    clk_det = 1'b0;
    clk_cfg = 1'b0;
    fork
      forever #(DET_HALF_NS) clk_det = ~clk_det;
      begin
        #1.37;
        forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // Count cycles and output pairs
  always @(posedge clk_det) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: still running after %0d clk_det cycles", WATCHDOG_CYCLES));
    if (rst_det_n && ext_valid === 1'b1 && ext_ready) begin
      pairs_out <= pairs_out + 1;
      firsts_out <= firsts_out + int'(ext_first);
      lasts_out <= lasts_out + int'(ext_last);
    end
  end

  // Run one four-phase access
  task automatic cfg_access(input bit write, input logic [5:0] addr, input logic [15:0] data,
                            output logic [15:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (++waited > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack for address %h", addr));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (++waited > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stuck high after address %h", addr));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    cfg_access(1'b1, addr, data, rdata);
  endtask

  task automatic cfg_read(input logic [5:0] addr, output logic [15:0] rdata);
    cfg_access(1'b0, addr, 16'h0000, rdata);
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] rdata;
    cfg_read(addr, rdata);
    checks++;
    if (rdata !== expected)
      report_error($sformatf("%s: address %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  // Read a LO half, which captures the HI half, and then the HI half
  task automatic expect_pair(input logic [5:0] low_addr, input logic [31:0] expected, input string what);
    logic [15:0] low;
    logic [15:0] high;
    cfg_read(low_addr, low);
    cfg_read(low_addr + 6'd1, high);
    checks++;
    if ({high, low} !== expected)
      report_error($sformatf("%s: LO/HI read %h, expected %h", what, {high, low}, expected));
    else
      $display("[%0.1f ns] %s reads %h", $realtime, what, {high, low});
  endtask

  task automatic power_on_reset();
    rst_det_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk_det);
    @(negedge clk_det);
    rst_det_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_det);
  endtask

  // Offer the pairs of one sector
  // smp_ready seen at a negedge is the value that the next edge samples.
  task automatic play_sector(input int pairs, input bit extreme);
    int taken;
    bit fresh;
    taken = 0;
    fresh = 1'b1;
    while (taken < pairs) begin
      @(negedge clk_det);
      if (fresh) begin
        noise = noise * 32'd1664525 + 32'd1013904223;
        smp_data = extreme ? {EXTREME_SAMPLE, EXTREME_SAMPLE} : noise[23:8];
        smp_first = (taken == 0);
        smp_last = (taken == pairs - 1);
        smp_valid = 1'b1;
        fresh = 1'b0;
      end
      if (smp_ready === 1'b1) begin
        taken++;
        pairs_in++;
        fresh = 1'b1;
      end
    end
    @(negedge clk_det);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  endtask

  // Wait until every pair has left and the pad run is over
  task automatic drain();
    int waited;
    waited = 0;
    while (pairs_out < pairs_in) begin
      @(posedge clk_det);
      if (++waited > DRAIN_CYCLES)
        fail($sformatf("only %0d of %0d output pairs left", pairs_out, pairs_in));
    end
    repeat (SETTLE_CYCLES) @(posedge clk_det);
    checks++;
    if (firsts_out != lasts_out)
      report_error($sformatf("%0d pairs with ext_first but %0d with ext_last", firsts_out, lasts_out));
  endtask

  // Preload both counters between two clk_det edges
  // This works on RTL only. The counters are written inside the register
  // file, because 2^32 codewords cannot be played, and a netlist keeps none
  // of these names.
  task automatic preload_counters(input logic [31:0] codewords, input logic [31:0] sectors);
    @(negedge clk_det);
    dut.u_regs.cw_count_q = codewords;
    dut.u_regs.sector_count_q = sectors;
    $display("[%0.1f ns] counters preloaded to %h codewords, %h sectors", $realtime, codewords, sectors);
  endtask

  // Check the wrap and the LO/HI snapshot on an idle detector
  task automatic run_counters();
    logic [31:0] codewords;
    logic [31:0] sectors;
    $display("[%0.1f ns] counters: wrap with the detector idle between reads", $realtime);
    cfg_write(ADDR_CW_LEN, 16'(CW_LEN));
    preload_counters(CW_PRELOAD, SEC_PRELOAD);
    codewords = CW_PRELOAD;
    sectors = SEC_PRELOAD;
    expect_pair(ADDR_CW_COUNT_LO, codewords, "CW_COUNT after the preload");
    expect_pair(ADDR_SEC_COUNT_LO, sectors, "SEC_COUNT after the preload");

    // step up to one sector below the wrap
    play_sector(COUNT_PAIRS, 1'b0);
    drain();
    codewords += COUNT_CODEWORDS;
    sectors += 1;
    expect_pair(ADDR_CW_COUNT_LO, codewords, "CW_COUNT one sector before the wrap");
    expect_pair(ADDR_SEC_COUNT_LO, sectors, "SEC_COUNT one sector before the wrap");

    // capture both HI halves, then wrap, then read HI alone
    expect_read(ADDR_CW_COUNT_LO, codewords[15:0], "CW_COUNT_LO before the wrap");
    expect_read(ADDR_SEC_COUNT_LO, sectors[15:0], "SEC_COUNT_LO before the wrap");
    play_sector(COUNT_PAIRS, 1'b0);
    drain();
    expect_read(ADDR_CW_COUNT_HI, codewords[31:16], "CW_COUNT_HI captured before the wrap, read after it");
    expect_read(ADDR_SEC_COUNT_HI, sectors[31:16], "SEC_COUNT_HI captured before the wrap, read after it");
    $display("[%0.1f ns] HI halves read after the wrap keep %h and %h", $realtime, codewords[31:16],
             sectors[31:16]);
    codewords += COUNT_CODEWORDS;
    sectors += 1;
    expect_pair(ADDR_CW_COUNT_LO, codewords, "CW_COUNT after the wrap");
    expect_pair(ADDR_SEC_COUNT_LO, sectors, "SEC_COUNT after the wrap");
    checks++;
    if (codewords > 32'd16 || sectors != 32'd0)
      report_error($sformatf("the idle test did not cross the wrap (%h, %h)", codewords, sectors));
  endtask

  // Look at a counter inside the design, RTL only
  function automatic logic [31:0] probe(input bit sectors);
    return sectors ? dut.u_regs.sector_count_q : dut.u_regs.cw_count_q;
  endfunction

  // Read LO just before a counter wraps in mid-traffic and HI just after
  // The reads are timed from the counter inside the design. Each wait ends
  // with the traffic, so a counter that never wraps fails instead of hanging.
  task automatic straddle(input bit sectors);
    logic [5:0] low_addr;
    string name;
    logic [15:0] low;
    logic [15:0] high;
    int waited;
    low_addr = sectors ? ADDR_SEC_COUNT_LO : ADDR_CW_COUNT_LO;
    name = sectors ? "SEC_COUNT" : "CW_COUNT";
    waited = 0;
    do begin
      @(negedge clk_det);
      if (++waited > TRAFFIC_CYCLES) begin
        report_error($sformatf("%s never reached FFFFFFFE in the traffic", name));
        return;
      end
    end while (probe(sectors) < 32'hFFFF_FFFE);
    cfg_read(low_addr, low);
    do begin
      @(negedge clk_det);
      if (++waited > TRAFFIC_CYCLES) begin
        report_error($sformatf("%s did not wrap in the traffic, it stays at %h", name, probe(sectors)));
        return;
      end
    end while (probe(sectors) >= 32'hFFFF_0000);
    cfg_read(low_addr + 6'd1, high);
    $display("[%0.1f ns] %s read across the wrap: LO %h before it, HI %h after it, the counter now %h", $realtime,
             name, low, high, probe(sectors));
    checks++;
    if (low < 16'hFFFE)
      report_error($sformatf("%s: LO read %h, so the read did not straddle the wrap", name, low));
    else if (high !== 16'hFFFF)
      report_error($sformatf("%s: HI read after the wrap gives %h, expected FFFF as captured by LO %h", name, high,
                             low));
  endtask

  // Check snapshots across the wrap while sectors run
  task automatic run_traffic();
    logic [31:0] codewords;
    logic [31:0] sectors;
    $display("[%0.1f ns] counters: LO and HI reads across the wrap in mid-traffic", $realtime);
    cfg_write(ADDR_CW_LEN, 16'(CW_LEN));
    preload_counters(CW_TRAFFIC_PRELOAD, SEC_TRAFFIC_PRELOAD);
    fork
      for (int n = 0; n < TRAFFIC_SECTORS; n++)
        play_sector(COUNT_PAIRS, 1'b0);
      begin
        straddle(1'b0);
        straddle(1'b1);
      end
    join
    drain();
    codewords = CW_TRAFFIC_PRELOAD + TRAFFIC_SECTORS * COUNT_CODEWORDS;
    sectors = SEC_TRAFFIC_PRELOAD + TRAFFIC_SECTORS;
    expect_pair(ADDR_CW_COUNT_LO, codewords, "CW_COUNT after the traffic");
    expect_pair(ADDR_SEC_COUNT_LO, sectors, "SEC_COUNT after the traffic");
  endtask

  // Play a sector of extreme samples and compare ERR with the saturated sum
  task automatic energy_sector(input int pairs);
    longint sum;
    logic [31:0] expected;
    sum = pairs * PAIR_ENERGY;
    expected = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : sum[31:0];
    $display("[%0.1f ns] energy: sector of %0d pairs, sum %0d", $realtime, pairs, sum);
    play_sector(pairs, 1'b1);
    drain();
    expect_pair(ADDR_ERR_LO, expected, $sformatf("ERR after %0d pairs", pairs));
  endtask

  // Drive the error energy to its saturation through the ports
  task automatic run_energy();
    logic [15:0] status;
    int waited;
    $display("[%0.1f ns] energy: all taps 0, then sectors of sample -128", $realtime);
    for (int i = 0; i < 4; i++)
      cfg_write(ADDR_TAP0 + 6'(i), 16'h0000);
    cfg_write(ADDR_TABLE_COMMIT, 16'h0001);
    waited = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      if (++waited > 20)
        fail($sformatf("table rebuild still pending, STATUS %h", status));
    end while (status[0] !== 1'b0);
    energy_sector(BELOW_PAIRS);
    energy_sector(REACH_PAIRS);
    energy_sector(BEYOND_PAIRS);
    energy_sector(SHORT_PAIRS);
  endtask

  // Split the comma-separated test list
  task automatic split_tests();
    int from;
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i > from)
          test_names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
  endtask

  // Select and run the tests, each from a reset
  initial begin
    error_count = 0;
    first_error = "";
    cycle = 0;
    checks = 0;
    noise = 32'h2545_F491;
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
    if (!$value$plusargs("test=%s", test_list))
      test_list = "counters,traffic,energy";
    split_tests();

    foreach (test_names[i]) begin
      pairs_in = 0;
      pairs_out = 0;
      firsts_out = 0;
      lasts_out = 0;
      power_on_reset();
      case (test_names[i])
        "counters": run_counters();
        "traffic": run_traffic();
        "energy": run_energy();
        default: fail($sformatf("unknown test %s", test_names[i]));
      endcase
      $display("[%0.1f ns] test %s done, %0d pairs", $realtime, test_names[i], pairs_in);
    end

    $display("summary: %0d checks, %0d clk_det cycles", checks, cycle);
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");
    if (error_count > 0)
      fail($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("BENCH PASS");
    $finish;
  end

endmodule
