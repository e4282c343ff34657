// Commit-after-pad testbench
`timescale 1ns/1ps

module pad_commit_tb;

  localparam int SECTORS = 5;
  localparam int MAX_PAIRS = 1024;
  localparam int MAX_READS = 64;
  localparam int REBUILD_LIMIT = 64;   // interface: at most 64 clk_det cycles once the copy is free
  localparam int COMMIT_REACH = 2;     // interface: a commit performed in cycle T reaches the table in T+2
  localparam int TAKE_SLACK = 2;       // the waiting pair's take and the register behind smp_ready
  localparam int LATENCY_LIMIT = 140;  // interface, Latency
  localparam int PAD_GAP = 100;        // idle cycles between sector 2's last pair and sector 3's first
  localparam int CFG_TIMEOUT = 400;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int TAIL_CYCLES = 300;
  localparam int ERROR_LIMIT = 10;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h0A;
  localparam logic [5:0] ADDR_TABLE_COMMIT = 6'h12;

  // Sector lengths: 0 and 2 long enough for a control commit after their
  // first output, 1 and 3 short, so that they end before their first output
  localparam int SECTOR_PAIRS [SECTORS] = '{256, 64, 320, 64, 64};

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

  int seed;
  real cfg_phase_ns;

  // Stimulus
  int total_pairs;
  int first_pair [SECTORS + 1];
  logic [15:0] pair_data [MAX_PAIRS];
  bit pair_first [MAX_PAIRS];
  bit pair_last [MAX_PAIRS];

  // Streams, seen at the ports half a cycle after each clk_det edge
  int cycle;
  int smp_limit;
  int smp_gate_cycle;
  int smp_next;
  bit smp_offering;
  int xfer_cycle [MAX_PAIRS];
  int out_taken;
  int out_cycle [MAX_PAIRS];
  int last_transfer_cycle;
  bit streams_on;

  // Sector 4's first pair meeting the rebuild: the first cycle after its
  // second pair's transfer in which smp_ready is high, and the low cycles
  int ready_rise_cycle;
  int ready_low_cycles;

  // Register port: one access at a time, made by one process
  bit port_start;
  bit port_write;
  logic [5:0] port_addr;
  logic [15:0] port_wdata;
  logic [15:0] port_rdata;
  int port_req_cycle;
  int port_ack_cycle;

  // STATUS reads of one follow
  logic [15:0] read_value [MAX_READS];
  int read_req [MAX_READS];
  int read_ack [MAX_READS];
  int read_count;

  // Results for the summary
  int commit_ack [SECTORS];
  int commit_req [SECTORS];
  int finish_low [SECTORS];
  int finish_high [SECTORS];

  int error_count;
  string first_error;

  // ---------------------------------------------------------------- reports

  task automatic fail(input string reason);
    $display("[%0.1f ns] cycle %0d", $realtime, cycle);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "pad_commit_tb failed");
  endtask

  task automatic report_error(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("%s (%0d errors)", first_error, error_count));
  endtask

  function automatic string status_text(logic [15:0] status);
    return $sformatf("%h (busy %b, waiting %b, copy %b, in sector %b, pad run %b)", status, status[0], status[1],
                     status[2], status[3], status[4]);
  endfunction

  // ---------------------------------------------------------------- clocks

  initial begin
    clk_det = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 3;
    cfg_phase_ns = 0.2 + 0.001 * ((seed * 7919) % 4600);
    fork
      forever begin
        #0.556 clk_det = 1'b1;
        #0.555 clk_det = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #2.5 clk_cfg = 1'b1;
          #2.5 clk_cfg = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk_det)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------- streams

  // Offer the sample pairs up to smp_limit, not before smp_gate_cycle, take
  // every output pair at once, and check the output stream in every cycle
  always @(negedge clk_det) begin
    bit ext_take;
    bit smp_take;

    if (streams_on) begin
      // no unknown outputs, no a priori request with the input off
      if ($isunknown({smp_ready, apr_ready, ext_valid}) || (ext_valid === 1'b1 && $isunknown({ext_bit, ext_llr,
          ext_first, ext_last})))
        report_error($sformatf("unknown output: smp_ready %b apr_ready %b ext_valid %b ext_first %b ext_last %b",
                               smp_ready, apr_ready, ext_valid, ext_first, ext_last));
      if (apr_ready === 1'b1)
        report_error("apr_ready high while no sector and no CTRL uses the a priori input");

      // take every output pair at once (ext_ready stays high) and check its sector marks
      ext_take = ext_valid === 1'b1 && ext_ready === 1'b1;
      if (ext_take) begin
        if (out_taken >= total_pairs)
          report_error($sformatf("extra output pair %0d", out_taken));
        else begin
          if (ext_first !== pair_first[out_taken] || ext_last !== pair_last[out_taken])
            report_error($sformatf("output pair %0d has ext_first %b ext_last %b, expected %b %b", out_taken,
                                   ext_first, ext_last, pair_first[out_taken], pair_last[out_taken]));
          out_cycle[out_taken] = cycle;
          if (pair_first[out_taken])
            $display("[%0.1f ns] cycle %0d: first output pair of sector %0d leaves, %0d cycles after its first pair",
                     $realtime, cycle, sector_of(out_taken), cycle - xfer_cycle[out_taken]);
          if (pair_last[out_taken])
            $display("[%0.1f ns] cycle %0d: last output pair of sector %0d leaves", $realtime, cycle,
                     sector_of(out_taken));
        end
        out_taken++;
      end

      // sector 4's first pair waits in the input buffer while the rebuild runs
      if (smp_next >= first_pair[4] + 2 && ready_rise_cycle < 0 && cycle > xfer_cycle[first_pair[4] + 1]) begin
        if (smp_ready === 1'b1) begin
          ready_rise_cycle = cycle;
          $display("[%0.1f ns] cycle %0d: smp_ready high again after %0d low cycles, sector 4's first pair has left the input buffer",
                   $realtime, cycle, ready_low_cycles);
        end else
          ready_low_cycles++;
      end

      // offer and take sample pairs
      if (!smp_offering && smp_next < smp_limit && cycle >= smp_gate_cycle) begin
        smp_offering = 1'b1;
        smp_data = pair_data[smp_next];
        smp_first = pair_first[smp_next];
        smp_last = pair_last[smp_next];
      end
      smp_valid = smp_offering;
      smp_take = smp_offering && smp_ready === 1'b1;
      if (smp_take) begin
        xfer_cycle[smp_next] = cycle;
        if (pair_first[smp_next])
          $display("[%0.1f ns] cycle %0d: first pair of sector %0d transferred", $realtime, cycle, sector_of(smp_next));
        if (smp_next == first_pair[4] + 1)
          $display("[%0.1f ns] cycle %0d: sector 4's second pair transferred, the input buffer is full until its first pair leaves",
                   $realtime, cycle);
        smp_next++;
        smp_offering = 1'b0;
      end

      if (smp_take || ext_take || cfg_ack === 1'b1)
        last_transfer_cycle = cycle;
      if (cycle > last_transfer_cycle + PROGRESS_CYCLES)
        fail($sformatf("progress: no transfer for %0d cycles, %0d of %0d pairs in, %0d out", PROGRESS_CYCLES,
                       smp_next, total_pairs, out_taken));
    end
  end

  function automatic int sector_of(int pair);
    for (int s = SECTORS - 1; s >= 0; s--)
      if (pair >= first_pair[s])
        return s;
    return 0;
  endfunction

  // ---------------------------------------------------------------- register port

  // The four-phase handshake runs in this one process, and cfg_access hands
  // each access to it. The clk_det cycles at the request and at the
  // acknowledge bound the cycle in which the access is performed: after the
  // first, and before the second.
  initial begin
    int waited;
    port_start = 1'b0;
    forever begin
      wait (port_start);
      @(negedge clk_cfg);
      cfg_we = port_write;
      cfg_addr = port_addr;
      cfg_wdata = port_wdata;
      cfg_req = 1'b1;
      port_req_cycle = cycle;
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (waited > CFG_TIMEOUT)
          fail($sformatf("no cfg_ack for the access to address %h after %0d clk_cfg cycles", port_addr, CFG_TIMEOUT));
      end while (cfg_ack !== 1'b1);
      port_ack_cycle = cycle;
      port_rdata = cfg_rdata;
      cfg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (waited > CFG_TIMEOUT)
          fail($sformatf("cfg_ack stuck high after the request for address %h fell", port_addr));
      end while (cfg_ack !== 1'b0);
      port_start = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input logic [5:0] addr, input logic [15:0] data,
                            output logic [15:0] rdata, output int req_cycle, output int ack_cycle);
    port_write = write;
    port_addr = addr;
    port_wdata = data;
    port_start = 1'b1;
    wait (!port_start);
    rdata = port_rdata;
    req_cycle = port_req_cycle;
    ack_cycle = port_ack_cycle;
  endtask

  task automatic read_status(output logic [15:0] status, output int req_cycle, output int ack_cycle);
    cfg_access(1'b0, ADDR_STATUS, 16'h0000, status, req_cycle, ack_cycle);
    $display("[%0.1f ns] cycle %0d: STATUS %s, performed in cycles %0d to %0d", $realtime, cycle,
             status_text(status), req_cycle + 1, ack_cycle - 1);
  endtask

  task automatic commit(input int sector, input string why);
    logic [15:0] rdata;
    cfg_access(1'b1, ADDR_TABLE_COMMIT, 16'h0001, rdata, commit_req[sector], commit_ack[sector]);
    $display("[%0.1f ns] cycle %0d: TABLE_COMMIT written during sector %0d (%s), performed in cycles %0d to %0d",
             $realtime, cycle, sector, why, commit_req[sector] + 1, commit_ack[sector] - 1);
  endtask

  // ---------------------------------------------------------------- follows

  // Classify a read: 0 busy with the given copy active, 1 the rebuilt copy
  // waiting, 2 the other copy active with nothing pending, -1 anything else
  function automatic int phase_of(logic [15:0] status, bit copy);
    if (status[2:0] === {copy, 2'b01})
      return 0;
    if (status[2:0] === {copy, 2'b10})
      return 1;
    if (status[2:0] === {!copy, 2'b00})
      return 2;
    return -1;
  endfunction

  // Follow STATUS after a commit whose copy is free at once (a control)
  // Done must be read by every access requested REBUILD_LIMIT + COMMIT_REACH
  // cycles after the commit was acknowledged, with the rebuilt copy waiting.
  task automatic follow_free(input int sector, input bit copy);
    logic [15:0] status;
    int req;
    int ack;
    int due;
    int phase;
    int busy_reads;
    string tag;
    tag = $sformatf("control, sector %0d", sector);
    due = commit_ack[sector] + REBUILD_LIMIT + COMMIT_REACH;
    busy_reads = 0;
    finish_low[sector] = commit_req[sector];
    finish_high[sector] = -1;
    for (int n = 0; n < MAX_READS && finish_high[sector] < 0; n++) begin
      read_status(status, req, ack);
      phase = phase_of(status, copy);
      if (phase != 0 && phase != 1)
        report_error($sformatf("%s: STATUS %h after the commit, expected the rebuild busy or the rebuilt copy waiting with copy %0d active",
                               tag, status, copy));
      if (phase == 0) begin
        busy_reads++;
        finish_low[sector] = req + 1;
        if (req >= due)
          report_error($sformatf("%s: STATUS %h requested in cycle %0d still shows the rebuild of a free copy busy, %0d cycles after the commit was acknowledged (at most %0d)",
                                 tag, status, req, req - commit_ack[sector], REBUILD_LIMIT + COMMIT_REACH));
      end else
        finish_high[sector] = ack - 1;
      if (phase < 0)
        return;
    end
    $display("[%0.1f ns] cycle %0d: %s: the rebuild of the free copy finished between cycles %0d and %0d, %0d busy read(s)",
             $realtime, cycle, tag, finish_low[sector], finish_high[sector], busy_reads);
  endtask

  // Follow STATUS after the commit just after a sector start that follows a
  // pad run, until a read has been requested more than REBUILD_LIMIT cycles
  // after the sector's first output left, then judge every read against that
  // cycle
  task automatic follow_held(input string tag, input int sector, input bit copy, input bit next_offered);
    logic [15:0] status;
    int req;
    int ack;
    int first_out;
    int phase;
    int last_phase;
    int busy_before;
    bit went_back;
    // Start the reads a few clk_cfg cycles after the commit, as many as the
    // seed gives modulo 7, so that other seeds sample other cycles (a read
    // takes about 7 clk_cfg cycles)
    repeat (seed % 7) @(negedge clk_cfg);
    read_count = 0;
    forever begin
      if (read_count >= MAX_READS)
        fail($sformatf("%s: no STATUS read after sector %0d's first output left and %0d more cycles, %0d reads",
                       tag, sector, REBUILD_LIMIT, MAX_READS));
      read_status(status, req, ack);
      read_value[read_count] = status;
      read_req[read_count] = req;
      read_ack[read_count] = ack;
      read_count++;
      if (out_taken > first_pair[sector] && req > out_cycle[first_pair[sector]] + REBUILD_LIMIT)
        break;
    end

    first_out = out_cycle[first_pair[sector]];
    $display("[%0.1f ns] cycle %0d: %s: sector %0d's first pair transferred in cycle %0d, commit performed in cycles %0d to %0d, first output left in cycle %0d",
             $realtime, cycle, tag, sector, xfer_cycle[first_pair[sector]], commit_req[sector] + 1,
             commit_ack[sector] - 1, first_out);
    if (commit_ack[sector] > first_out)
      report_error($sformatf("%s layout: the commit was acknowledged in cycle %0d, after sector %0d's first output left in cycle %0d",
                             tag, commit_ack[sector], sector, first_out));

    last_phase = 0;
    busy_before = 0;
    went_back = 1'b0;
    finish_low[sector] = commit_req[sector];
    finish_high[sector] = -1;
    for (int n = 0; n < read_count; n++) begin
      status = read_value[n];
      req = read_req[n];
      ack = read_ack[n];
      phase = phase_of(status, copy);
      if (phase == 0) begin
        finish_low[sector] = req + 1;
        if (ack <= first_out)
          busy_before++;
      end else if (finish_high[sector] < 0)
        finish_high[sector] = ack - 1;

      if (phase < 0)
        report_error($sformatf("%s: STATUS %h performed in cycles %0d to %0d: expected the rebuild busy or waiting with copy %0d active, or copy %0d active",
                               tag, status, req + 1, ack - 1, copy, !copy));
      else if (phase == 2 && !next_offered)
        report_error($sformatf("%s: STATUS %h performed in cycles %0d to %0d shows copy %0d active before the next sector started",
                               tag, status, req + 1, ack - 1, !copy));
      else if (ack <= first_out && phase != 0)
        report_error($sformatf("%s early finish: STATUS %h performed in cycles %0d to %0d, by cycle %0d in which sector %0d's first output left, shows no rebuild busy with copy %0d active",
                               tag, status, req + 1, ack - 1, first_out, sector, copy));
      else if (req > first_out + REBUILD_LIMIT && phase == 0)
        report_error($sformatf("%s late finish: STATUS %h requested in cycle %0d, %0d cycles after sector %0d's first output left in cycle %0d, still shows the rebuild busy (at most %0d once the copy is free)",
                               tag, status, req, req - first_out, sector, first_out, REBUILD_LIMIT));
      else if (phase < last_phase && !went_back) begin
        went_back = 1'b1;
        report_error($sformatf("%s: STATUS %h performed in cycles %0d to %0d shows the rebuild busy again", tag, status,
                               req + 1, ack - 1));
      end
      if (phase > last_phase)
        last_phase = phase;
    end
    if (busy_before == 0)
      report_error($sformatf("%s layout: no STATUS read performed between the commit and sector %0d's first output",
                             tag, sector));
    $display("[%0.1f ns] cycle %0d: %s: %0d busy read(s) by the first output; the rebuild finished between cycles %0d and %0d, %0d to %0d cycles after the first output left",
             $realtime, cycle, tag, busy_before, finish_low[sector], finish_high[sector],
             finish_low[sector] - first_out, finish_high[sector] - first_out);
  endtask

  // Check a sector's first output against the latency
  task automatic check_latency(input int sector);
    int pair;
    pair = first_pair[sector];
    if (out_taken <= pair)
      report_error($sformatf("sector %0d's first output has not left", sector));
    else if (out_cycle[pair] - xfer_cycle[pair] > LATENCY_LIMIT)
      report_error($sformatf("sector %0d's first output left %0d cycles after its first pair, more than %0d", sector,
                             out_cycle[pair] - xfer_cycle[pair], LATENCY_LIMIT));
  endtask

  // ---------------------------------------------------------------- test

  task automatic send_sector(input int sector, input int gate_cycle);
    smp_gate_cycle = gate_cycle;
    smp_limit = first_pair[sector + 1];
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_det);
  endtask

  initial begin
    logic [15:0] status;
    logic [15:0] rdata;
    int req;
    int ack;
    int tail_start;
    int start_cycle;
    int gap_read_ack;

    error_count = 0;
    first_error = "";
    cycle = 0;
    streams_on = 1'b0;
    smp_limit = 0;
    smp_gate_cycle = 0;
    smp_next = 0;
    smp_offering = 1'b0;
    out_taken = 0;
    last_transfer_cycle = 0;
    ready_rise_cycle = -1;
    ready_low_cycles = 0;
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
    for (int s = 0; s < SECTORS; s++) begin
      commit_ack[s] = -1;
      commit_req[s] = -1;
      finish_low[s] = -1;
      finish_high[s] = -1;
    end

    // Samples: uniform in -48..48 (the check is on timing, not values), sectors marked at both ends
    #0;
    void'($urandom(seed));
    total_pairs = 0;
    for (int s = 0; s < SECTORS; s++) begin
      first_pair[s] = total_pairs;
      total_pairs += SECTOR_PAIRS[s];
    end
    first_pair[SECTORS] = total_pairs;
    for (int i = 0; i < total_pairs; i++) begin
      pair_data[i] = {8'($signed($urandom_range(0, 96)) - 48), 8'($signed($urandom_range(0, 96)) - 48)};
      pair_first[i] = 1'b0;
      pair_last[i] = 1'b0;
      xfer_cycle[i] = -1;
      out_cycle[i] = -1;
    end
    for (int s = 0; s < SECTORS; s++) begin
      pair_first[first_pair[s]] = 1'b1;
      pair_last[first_pair[s + 1] - 1] = 1'b1;
    end
    $display("pad_commit_tb: seed %0d, clk_cfg phase %0.3f ns, %0d sectors of %0d %0d %0d %0d %0d pairs", seed,
             cfg_phase_ns, SECTORS, SECTOR_PAIRS[0], SECTOR_PAIRS[1], SECTOR_PAIRS[2], SECTOR_PAIRS[3],
             SECTOR_PAIRS[4]);

    // Reset both domains
    fork
      begin
        repeat (16) @(posedge clk_det);
        #0.3;
        rst_det_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_cfg);
        #1.3;
        rst_cfg_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_det);
    streams_on = 1'b1;
    $display("[%0.1f ns] cycle %0d: resets released", $realtime, cycle);
    cfg_access(1'b0, ADDR_ID, 16'h0000, rdata, req, ack);
    if (rdata !== 16'h5356)
      report_error($sformatf("ID reads %h, expected 5356", rdata));
    read_status(status, req, ack);
    if (status !== 16'h0000)
      report_error($sformatf("STATUS %h after reset, expected 0000", status));

    // Sector 0 on copy 0; once its first output has left, copy 1 is free and a
    // commit rebuilds it at once
    send_sector(0, 0);
    wait (out_taken > first_pair[0]);
    check_latency(0);
    commit(0, "copy 1 free");
    follow_free(0, 1'b0);

    // Sector 0's pad run ends with copy 1 waiting
    wait (out_taken >= first_pair[1]);
    do
      read_status(status, req, ack);
    while (status[4] === 1'b1);
    if (status[4:0] !== 5'b00010)
      report_error($sformatf("STATUS %h after sector 0's pad run, expected copy 1 waiting and copy 0 active",
                             status));
    $display("[%0.1f ns] cycle %0d: round 1: sector 0's pad run has ended, STATUS %h performed by cycle %0d",
             $realtime, cycle, status, ack - 1);

    // Round 1: sector 1 swaps copy 1 in after the pad run, and is committed at once
    start_cycle = cycle;
    send_sector(1, start_cycle);
    wait (smp_next > first_pair[1]);
    commit(1, "just after its first pair, copy 0 held by the pad steps");
    follow_held("R1", 1, 1'b1, 1'b0);
    check_latency(1);

    // Sector 2 swaps the rebuilt copy 0 in
    send_sector(2, cycle);
    wait (smp_next > first_pair[2]);
    read_status(status, req, ack);
    if (status[2:0] !== 3'b000)
      report_error($sformatf("R1 swap: STATUS %h after sector 2's first pair, expected copy 0 active and no rebuild",
                             status));

    // Once sector 2's first output has left, copy 1 is free, and a commit rebuilds it at once
    wait (out_taken > first_pair[2]);
    check_latency(2);
    commit(2, "copy 1 free");
    follow_free(2, 1'b0);

    // Round 2: sector 3 starts PAD_GAP cycles after sector 2's last pair,
    // during the pad run, which a STATUS read in the gap shows
    wait (smp_next >= first_pair[3]);
    start_cycle = xfer_cycle[first_pair[3] - 1] + PAD_GAP;
    read_status(status, req, gap_read_ack);
    if (status[4:3] !== 2'b10 || status[2:0] !== 3'b010)
      report_error($sformatf("R2 layout: STATUS %h in the gap after sector 2, expected the pad run with copy 1 waiting",
                             status));
    if (gap_read_ack >= start_cycle)
      report_error($sformatf("R2 layout: the gap's STATUS read was acknowledged in cycle %0d, not before cycle %0d",
                             gap_read_ack, start_cycle));
    $display("[%0.1f ns] cycle %0d: round 2: sector 3 offered from cycle %0d, %0d cycles after sector 2's last pair",
             $realtime, cycle, start_cycle, PAD_GAP);
    send_sector(3, start_cycle);
    smp_limit = total_pairs;
    wait (smp_next > first_pair[3]);
    if (xfer_cycle[first_pair[3]] != start_cycle)
      report_error($sformatf("R2: sector 3's first pair transferred in cycle %0d, offered from cycle %0d",
                             xfer_cycle[first_pair[3]], start_cycle));
    commit(3, "just after its first pair, copy 0 held by sector 2 and its pad steps");
    follow_held("R2", 3, 1'b1, 1'b1);
    check_latency(3);
    if (out_cycle[first_pair[3] - 1] <= xfer_cycle[first_pair[3]])
      report_error($sformatf("R2 layout: sector 2's last output left in cycle %0d, before sector 3's first pair in cycle %0d, so the start was not during the pad run",
                             out_cycle[first_pair[3] - 1], xfer_cycle[first_pair[3]]));

    // Sector 4 followed sector 3 with no gap, so its first pair met the rebuild
    wait (ready_rise_cycle >= 0);
    begin
      int first_out;
      first_out = out_cycle[first_pair[3]];
      $display("[%0.1f ns] cycle %0d: R2: sector 4's first pair left the input buffer in cycle %0d, %0d cycles after sector 3's first output left",
               $realtime, cycle, ready_rise_cycle - 1, ready_rise_cycle - 1 - first_out);
      if (ready_rise_cycle - 1 <= first_out)
        report_error($sformatf("R2 early take: sector 4's first pair left the input buffer by cycle %0d (smp_ready high in cycle %0d), not after cycle %0d in which sector 3's first output left",
                               ready_rise_cycle - 1, ready_rise_cycle, first_out));
      else if (ready_rise_cycle > first_out + REBUILD_LIMIT + TAKE_SLACK)
        report_error($sformatf("R2 late take: smp_ready rose in cycle %0d, %0d cycles after sector 3's first output left in cycle %0d (at most %0d)",
                               ready_rise_cycle, ready_rise_cycle - first_out, first_out,
                               REBUILD_LIMIT + TAKE_SLACK));
    end

    // Every output, then nothing more, and sector 4 on copy 0 with nothing pending
    wait (out_taken >= total_pairs);
    tail_start = cycle;
    $display("[%0.1f ns] cycle %0d: all %0d output pairs taken", $realtime, cycle, out_taken);
    do
      read_status(status, req, ack);
    while (status[4] === 1'b1);
    if (status !== 16'h0000)
      report_error($sformatf("STATUS %h after the last pad run, expected 0000 (sector 4 on copy 0)", status));
    while (cycle < tail_start + TAIL_CYCLES) begin
      @(negedge clk_det);
      if (ext_valid === 1'b1)
        report_error("output pair offered after the last one");
    end
    if (cfg_port_errors > 0)
      report_error($sformatf("%0d register port protocol error(s), see above", cfg_port_errors));

    $display("summary: R1 rebuild finished %0d to %0d cycles after sector 1's first output, which left %0d cycles after its first pair; R2 finished %0d to %0d after sector 3's first output (%0d after its first pair), sector 4's first pair taken %0d after it; control rebuilds seen finished by %0d and %0d cycles after their commits",
             finish_low[1] - out_cycle[first_pair[1]], finish_high[1] - out_cycle[first_pair[1]],
             out_cycle[first_pair[1]] - xfer_cycle[first_pair[1]],
             finish_low[3] - out_cycle[first_pair[3]], finish_high[3] - out_cycle[first_pair[3]],
             out_cycle[first_pair[3]] - xfer_cycle[first_pair[3]], ready_rise_cycle - 1 - out_cycle[first_pair[3]],
             finish_high[0] - commit_ack[0], finish_high[2] - commit_ack[2]);
    if (error_count > 0)
      fail($sformatf("%s (%0d errors)", first_error, error_count));
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
  end

endmodule
