// Top-level testbench of sova_detector
`timescale 1ns/1ps

module sova_detector_tb;

  localparam int MAX_PAIRS = 1 << 17;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_STARTS = 256;
  localparam int QUIET_BEFORE = 16;
  localparam int LATENCY_LIMIT = 140;
  localparam int PAD_WAIT = 48;
  localparam int STALL_LIMIT = 4000;
  localparam int CFG_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 300;
  localparam int SWEEP_PHASES = 20;
  localparam int SWEEP_RESET_CYCLES = 40;
  localparam real ACK_AFTER_RESET_NS = 25.0;
  localparam int REBUILD_CYCLES = 64;
  localparam int WATCH_SLACK = 8;
  localparam int ACCESS_CFG_CYCLES = 16;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_CW_LEN = 6'h02;
  localparam logic [5:0] ADDR_METRIC_SHIFT = 6'h03;
  localparam logic [5:0] ADDR_TAP0 = 6'h04;
  localparam logic [5:0] ADDR_TAP1 = 6'h05;
  localparam logic [5:0] ADDR_PRED2 = 6'h09;
  localparam logic [5:0] ADDR_STATUS = 6'h0A;
  localparam logic [5:0] ADDR_CLEAR = 6'h0B;
  localparam logic [5:0] ADDR_CW_COUNT_LO = 6'h0C;
  localparam logic [5:0] ADDR_CW_COUNT_HI = 6'h0D;
  localparam logic [5:0] ADDR_SEC_COUNT_LO = 6'h0E;
  localparam logic [5:0] ADDR_SEC_COUNT_HI = 6'h0F;
  localparam logic [5:0] ADDR_ERR_LO = 6'h10;
  localparam logic [5:0] ADDR_ERR_HI = 6'h11;
  localparam logic [5:0] ADDR_TABLE_COMMIT = 6'h12;
  localparam logic [15:0] ID_VALUE = 16'h5356;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_FROZEN = 2;

  localparam int START_GAP = 1;
  localparam int START_CUT = 2;
  localparam int START_WITHHELD = 3;

  localparam int OFFER_SAMPLE = 0;
  localparam int OFFER_APRIORI = 1;
  localparam int OFFER_JUNK = 2;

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

  // Run options
  string test_list;
  string test_names [$];
  string test_name;
  string case_name;
  string cases_dir;
  int seed;
  real period_ns;
  int det_high_ps;
  int det_low_ps;
  real cfg_period_ns;
  int cfg_high_ps;
  int cfg_low_ps;
  real cfg_phase_ns;
  realtime det_rise_time;

  // Vectors
  logic [31:0] in_words [MAX_PAIRS];
  logic [31:0] out_words [MAX_PAIRS];
  logic [63:0] cfg_words [MAX_WRITES];
  int in_count;
  int out_count;
  int cfg_count;
  int cfg_pairs [MAX_WRITES];
  bit pair_first [MAX_PAIRS];
  bit pair_last [MAX_PAIRS];
  bit pair_pad [MAX_PAIRS];
  bit pair_need_apr [MAX_PAIRS];
  int pair_sector [MAX_PAIRS];
  int pair_sector_start [MAX_PAIRS];
  int apr_list [MAX_PAIRS];
  int apr_count;
  int sector_count;
  logic [31:0] expected_cw_count;
  logic [31:0] expected_sec_count;
  logic [15:0] expected_status;
  logic [95:0] sector_words [MAX_WRITES];
  int sector_word_count;
  bit err_checkable;
  bit counts_checkable;
  bit case_uses_apr;

  // Sector starts after counted pad steps
  logic [63:0] start_words [MAX_STARTS];
  int start_count;
  int start_pair [MAX_STARTS];
  int start_pads [MAX_STARTS];
  int start_wait [MAX_STARTS];
  int start_kind [MAX_STARTS];
  int start_ahead [MAX_STARTS];
  int start_low [MAX_STARTS];
  int pair_start [MAX_PAIRS];
  int pair_cut_before [MAX_PAIRS];
  int apr_extra_count;

  // Scheduled offers
  logic [63:0] sched_words [MAX_STARTS];
  int sched_count;
  int sched_pair [MAX_STARTS];
  int sched_what [MAX_STARTS];
  int sched_cycle [MAX_STARTS];
  int sched_outputs [MAX_STARTS];
  int sched_steps [MAX_STARTS];
  int smp_sched [MAX_PAIRS];
  int apr_sched [MAX_PAIRS];
  int junk_lines [$];
  int hold_line_of [int];

  // Stream stimulus settings
  int ext_low_per_mille;
  int smp_gap_per_mille;
  int smp_gap_max;
  int apr_gap_per_mille;
  int apr_gap_max;
  int backpressure_from_pair;
  bit hold_for_writes;
  bit expect_ready;
  bit decoder_holds_apr;

  // Stream state
  int mode;
  int cycle;
  int det_edges_in_reset;
  int det_edges_since_release;
  int smp_next;
  bit smp_offering;
  int smp_gap_left;
  int apr_ptr;
  bit apr_offering;
  int apr_gap_left;
  int apr_wait_pair;
  int apr_wait_left;
  int apr_released_pair;
  bit apr_status_sent;
  bit apr_status_request;
  int ext_low_left;
  bit pad_wait;
  int pad_wait_pair;
  int pad_wait_left;
  bit pad_status_sent;
  bit pad_status_request;
  int out_taken;
  int head_offer_cycle;
  bit head_seen;
  bit ext_valid_last;
  bit ext_taken_last;
  logic [15:0] ext_word_last;
  int accept_cycle [MAX_PAIRS];
  int apr_accept_cycle [MAX_PAIRS];
  bit accept_clean [MAX_PAIRS];
  bit backpressure_since_empty;
  int last_disturb_cycle;
  int last_accept_cycle;
  int last_apr_cycle;
  int last_output_cycle;
  int first_output_cycle;
  int latency_max;
  int latency_checked;
  int sectors_done;
  int progress_stride;
  int watchdog_cycles;
  int quiet_start;
  int ext_low_forced;
  int apr_extra_left;
  bit apr_offering_extra;
  int apr_extras_taken;
  int starts_counted;
  int out_received;
  int junk_next;
  int holds_counted;
  int error_limit;
  int stall_cycle_of [int];
  int gap_cycle_of [int];
  int gap_cycles_of [int];
  bit window_stalls [int];
  int latency_checked_case;
  int latency_stalled_case;
  bit held_latency_checked;
  int held_latency_case;
  int held_latency_max;

  // Register port state
  int next_write;
  int writes_landed;
  bit write_due;
  bit cfg_auto;
  bit cfg_idle;
  int cfg_accesses;
  logic [15:0] shadow [64];
  realtime last_ack_rise;
  int last_ack_cycle;
  int ack_rises;
  int notes;
  logic [31:0] cw_count_base;
  logic [31:0] sec_count_base;

  // Table status watch
  bit watch_enabled;
  bit watch_active;
  bit watch_due;
  int watch_pair;
  bit watch_copy;
  int watch_phase;
  int watch_start_pair;
  int watch_free_pair;
  int watch_free_cycle;
  int watch_commit_cycle;
  int watch_busy_cycles;
  string watch_trace;
  int late_commit_pair;

  // Random number streams
  int unsigned rng_smp;
  int unsigned rng_apr;
  int unsigned rng_ext;
  int unsigned rng_misc;
  int unsigned rng_cfg;

  // Errors
  int error_count;
  string first_error;

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string llr_text(logic [11:0] llr);
    return $sformatf("%0d %0d", $signed(llr[5:0]), $signed(llr[11:6]));
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string pair_text(logic [15:0] word);
    return $sformatf("bit %b llr %s first %b last %b", word[1:0], llr_text(word[13:2]), word[14], word[15]);
  endfunction

  task automatic fail(input string reason);
    $display("[%0.1f ns] test=%s cycle %0d", $realtime, test_name, cycle);
    $display("BENCH FAIL %s", reason);
    $finish;
    // Stop this process here, because the simulator ends the run only at the end of the time step
    forever
      #1000;
  endtask

  task automatic report_error(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= error_limit)
      fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endtask

  // A repeat pass needs the decoder's a priori LLRs, which it computes from the whole previous pass
  function automatic bit apr_held(int pair);
    return decoder_holds_apr && pair > 0 && pair < in_count && pair_first[pair] && pair_need_apr[pair];
  endfunction

  // A write that falls due close to a counted start waits until that start's first output pair is taken
  function automatic bit next_write_due();
    return next_write < cfg_count && cfg_pairs[next_write] <= smp_next && !quiet();
  endfunction

  task automatic note(input string text);
    notes++;
    if (notes <= 8)
      $display("NOTE %s", text);
  endtask

  // Predict the readback of a write from the register table
  function automatic logic [15:0] written_value(logic [5:0] addr, logic [15:0] data);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return data & 16'h0001;
      ADDR_CW_LEN: return data & 16'h00FE;
      ADDR_METRIC_SHIFT: return data & 16'h0007;
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: return data & 16'h003F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit readback_checkable(logic [5:0] addr);
    return !(addr == ADDR_STATUS || (addr >= ADDR_CW_COUNT_LO && addr <= 6'h11));
  endfunction

  function automatic int used_cw_len(logic [15:0] value);
    int length;
    length = int'(value[7:1]) * 2;
    if (length < 40)
      length = 40;
    if (length > 128)
      length = 128;
    return length;
  endfunction

  function automatic logic [15:0] reset_value(logic [5:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CW_LEN: return 16'h0080;
      ADDR_METRIC_SHIFT: return 16'h0002;
      6'h04, 6'h05: return 16'h0010;
      6'h06, 6'h07: return 16'h0030;
      default: return 16'h0000;
    endcase
  endfunction

  // Generate both clocks with an arbitrary phase between them
  initial begin
    clk_det = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
      cfg_period_ns = 5.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    det_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    det_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - det_high_ps;
    cfg_low_ps = $rtoi(cfg_period_ns * 1000.0 + 0.5) / 2;
    cfg_high_ps = $rtoi(cfg_period_ns * 1000.0 + 0.5) - cfg_low_ps;
    cfg_phase_ns = 0.2 + 0.001 * ((seed * 7919) % 4600);
    fork
      forever begin
        #(det_low_ps / 1000.0) clk_det = 1'b1;
        #(det_high_ps / 1000.0) clk_det = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_low_ps / 1000.0) clk_cfg = 1'b1;
          #(cfg_high_ps / 1000.0) clk_cfg = 1'b0;
        end
      end
    join_none
  end

  // Report where clk_cfg rises against clk_det
  always @(posedge clk_det)
    det_rise_time = $realtime;

  initial begin
    @(posedge clk_cfg);
    $display("clk_cfg period %0.3f ns, first rising edge %0.3f ns after a rising edge of clk_det", cfg_period_ns,
             $realtime - det_rise_time);
  end

  // Count cycles and reset edges
  always @(posedge clk_det) begin
    cycle <= cycle + 1;
    if (!rst_det_n) begin
      det_edges_in_reset <= det_edges_in_reset + 1;
      det_edges_since_release <= 0;
    end else begin
      det_edges_in_reset <= 0;
      if (det_edges_since_release < 1000000)
        det_edges_since_release <= det_edges_since_release + 1;
    end
  end

  // Load one case from the model's hex files
  task automatic load_case();
    string path;
    int file;
    for (int i = 0; i < MAX_PAIRS; i++) begin
      in_words[i] = 32'hFFFF_FFFF;
      out_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_WRITES; i++)
      cfg_words[i] = 64'hFFFF_FFFF_FFFF_FFFF;

    path = {cases_dir, "/", case_name, ".in.hex"};
    $display("loading %s", path);
    $readmemh(path, in_words);
    path = {cases_dir, "/", case_name, ".out.hex"};
    $display("loading %s", path);
    $readmemh(path, out_words);
    path = {cases_dir, "/", case_name, ".cfg.hex"};
    $display("loading %s", path);
    $readmemh(path, cfg_words);

    // Read the model's per-sector register values where the case has them
    sector_word_count = 0;
    path = {cases_dir, "/", case_name, ".reg.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      for (int i = 0; i < MAX_WRITES; i++)
        sector_words[i] = {96{1'b1}};
      $display("loading %s", path);
      $readmemh(path, sector_words);
      while (sector_word_count < MAX_WRITES && sector_words[sector_word_count][95] === 1'b0)
        sector_word_count++;
    end

    // Read the sector starts that follow counted pad steps, where the case has them
    start_count = 0;
    path = {cases_dir, "/", case_name, ".pad.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      for (int i = 0; i < MAX_STARTS; i++)
        start_words[i] = {64{1'b1}};
      $display("loading %s", path);
      $readmemh(path, start_words);
      while (start_count < MAX_STARTS && start_words[start_count][63:60] === 4'h0)
        start_count++;
    end

    // Read the schedule of offers, where the case has one
    sched_count = 0;
    path = {cases_dir, "/", case_name, ".sched.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      for (int i = 0; i < MAX_STARTS; i++)
        sched_words[i] = {64{1'b1}};
      $display("loading %s", path);
      $readmemh(path, sched_words);
      while (sched_count < MAX_STARTS && sched_words[sched_count][63:58] === 6'h00)
        sched_count++;
    end

    in_count = 0;
    while (in_count < MAX_PAIRS && in_words[in_count][31] === 1'b0)
      in_count++;
    out_count = 0;
    while (out_count < MAX_PAIRS && out_words[out_count][31:16] === 16'h0000)
      out_count++;
    cfg_count = 0;
    while (cfg_count < MAX_WRITES && cfg_words[cfg_count][63:42] === 22'h0)
      cfg_count++;

    if (in_count == 0)
      fail($sformatf("no sample pairs in %s/%s.in.hex", cases_dir, case_name));
    if (in_count == MAX_PAIRS || cfg_count == MAX_WRITES || start_count == MAX_STARTS || sched_count == MAX_STARTS)
      fail("case longer than the testbench arrays");
    if (out_count != in_count)
      fail($sformatf("case has %0d sample pairs but %0d output pairs", in_count, out_count));
    if (in_words[in_count - 1][29] !== 1'b1)
      fail("the last sample pair of the case does not end a sector");
    for (int i = 0; i < cfg_count; i++) begin
      cfg_pairs[i] = int'(cfg_words[i][41:22]);
      if (cfg_pairs[i] > in_count || (i > 0 && cfg_pairs[i] < cfg_pairs[i - 1]))
        fail($sformatf("register write %0d is due after %0d pairs, out of order or past the case",
                       i, cfg_pairs[i]));
    end
    $display("case %s: %0d pairs, %0d register writes", case_name, in_count, cfg_count);
  endtask

  // Derive sectors, a priori use, counters and status from the vectors
  task automatic plan_case();
    logic [15:0] ctrl;
    logic [15:0] cw_len;
    int write_index;
    int sector_step;
    int sector_start_pair;
    int steps_per_codeword;
    bit sector_apr;
    bit commit_pending;
    bit table_copy;

    ctrl = reset_value(ADDR_CTRL);
    cw_len = reset_value(ADDR_CW_LEN);
    write_index = 0;
    sector_count = 0;
    sector_step = 0;
    steps_per_codeword = 64;
    sector_apr = 1'b0;
    commit_pending = 1'b0;
    table_copy = 1'b0;
    apr_count = 0;
    expected_cw_count = 0;
    expected_sec_count = 0;
    err_checkable = 1'b1;
    counts_checkable = 1'b1;
    case_uses_apr = 1'b0;

    for (int i = 0; i <= in_count; i++) begin
      // Apply the writes issued before pair i is taken
      while (write_index < cfg_count && cfg_pairs[write_index] <= i) begin
        logic [5:0] addr;
        logic [15:0] data;
        addr = cfg_words[write_index][21:16];
        data = cfg_words[write_index][15:0];
        if (addr == ADDR_CTRL) begin
          ctrl = data;
          if (data[0])
            case_uses_apr = 1'b1;
        end
        if (addr == ADDR_CW_LEN)
          cw_len = data;
        if (addr == ADDR_TABLE_COMMIT && data[0])
          commit_pending = 1'b1;
        if (addr == ADDR_CLEAR) begin
          if (data[0])
            expected_cw_count = 0;
          if (data[1])
            expected_sec_count = 0;
          if (data[2])
            err_checkable = 1'b0;
          counts_checkable = 1'b0;
        end
        write_index++;
      end
      if (i == in_count)
        break;

      pair_last[i] = in_words[i][29];
      pair_pad[i] = in_words[i][30];
      pair_start[i] = -1;
      // A pair with smp_first inside a sector cuts that sector short and starts a new one
      if (i > 0 && in_words[i][28] && !pair_last[i - 1])
        note($sformatf("pair %0d has smp_first inside a sector and cuts it short", i));
      pair_first[i] = (i == 0) || pair_last[i - 1] || in_words[i][28];
      if (pair_pad[i] && !pair_last[i])
        fail($sformatf("pair %0d asks for a pad run but does not end a sector", i));

      if (pair_first[i]) begin
        sector_step = 0;
        sector_apr = ctrl[0];
        steps_per_codeword = used_cw_len(cw_len) / 2;
        if (commit_pending) begin
          table_copy = !table_copy;
          commit_pending = 1'b0;
        end
        sector_count++;
        sector_start_pair = i;
      end
      pair_sector[i] = sector_count - 1;
      pair_sector_start[i] = sector_start_pair;
      pair_need_apr[i] = sector_apr;

      // Check that the case gives a full pad run wherever the decoder holds its a priori pairs
      if (decoder_holds_apr && apr_held(i) && !pair_pad[i - 1])
        fail($sformatf("sector %0d uses a priori LLRs, but pair %0d before it does not ask for a full pad run",
                       pair_sector[i], i - 1));
      if (sector_apr) begin
        apr_list[apr_count] = i;
        apr_count++;
      end

      // Count codeword and sector ends
      if (pair_last[i] || (sector_step % steps_per_codeword) == steps_per_codeword - 1)
        expected_cw_count++;
      if (pair_last[i])
        expected_sec_count++;
      sector_step++;

      // Compare the output flags with the sector flags
      if (out_words[i][14] !== pair_first[i] || out_words[i][15] !== pair_last[i])
        note($sformatf("output %0d flags first %b last %b, sample pair flags first %b last %b",
                       i, out_words[i][14], out_words[i][15], pair_first[i], pair_last[i]));
    end

    // Cross-check the model's sector and codeword counts with the ones derived here
    if (sector_word_count > 0) begin
      logic [95:0] final_word;
      final_word = sector_words[sector_word_count - 1];
      if (final_word[95:64] != sector_count || final_word[63:32] != expected_cw_count)
        note($sformatf("model's last sector record %0d sectors %0d codewords, derived %0d and %0d",
                       final_word[95:64], final_word[63:32], sector_count, expected_cw_count));
    end
    if (sector_word_count == 0)
      err_checkable = 1'b0;
    plan_starts();
    plan_schedule();

    expected_status = {11'h0, 1'b0, 1'b0, table_copy, commit_pending, 1'b0};
    progress_stride = (sector_count + 15) / 16;
    $display("case %s: %0d sectors, %0d a priori pairs, expecting %0d codewords",
             case_name, sector_count, apr_count, expected_cw_count);
  endtask

  // Check the counted sector starts against the sectors
  task automatic plan_starts();
    apr_extra_count = 0;
    for (int k = 0; k < start_count; k++) begin
      int pair;
      pair = int'(start_words[k][19:0]);
      start_pair[k] = pair;
      start_pads[k] = int'(start_words[k][31:20]);
      start_wait[k] = int'(start_words[k][43:32]);
      start_kind[k] = int'(start_words[k][47:44]);
      start_ahead[k] = int'(start_words[k][51:48]);
      start_low[k] = int'(start_words[k][59:52]);
      if (pair <= 0 || pair >= in_count || !pair_first[pair] || (k > 0 && pair <= start_pair[k - 1]))
        fail($sformatf("counted start %0d at pair %0d starts no sector or is out of order", k, pair));
      if (start_kind[k] == START_GAP ? !pair_last[pair - 1] || pair_pad[pair - 1] : pair_last[pair - 1])
        fail($sformatf("counted start at pair %0d: kind %0d does not fit the sector end before it", pair,
                       start_kind[k]));
      if (!(start_kind[k] inside {START_GAP, START_CUT, START_WITHHELD}) ||
          (start_kind[k] == START_WITHHELD && !pair_need_apr[pair]) ||
          (start_ahead[k] > 0 && (start_ahead[k] > 2 || !pair_need_apr[pair - 1] || start_kind[k] == START_GAP)))
        fail($sformatf("counted start at pair %0d: kind %0d with %0d a priori pairs ahead does not fit its sectors",
                       pair, start_kind[k], start_ahead[k]));
      pair_start[pair] = k;
      apr_extra_count += start_ahead[k];
    end

    // Mark the pairs behind a counted cut of a sector that uses the a priori input
    for (int i = 0, cut = -1; i < in_count; i++) begin
      if (pair_start[i] >= 0 && start_kind[pair_start[i]] != START_GAP && pair_need_apr[i - 1])
        cut = i;
      pair_cut_before[i] = cut;
    end
    if (start_count > 0)
      $display("case %s: %0d sector starts after counted pad steps", case_name, start_count);
  endtask

  // Index the scheduled offers by pair
  task automatic plan_schedule();
    junk_lines.delete();
    hold_line_of.delete();
    for (int i = 0; i < in_count; i++) begin
      smp_sched[i] = -1;
      apr_sched[i] = -1;
    end
    for (int k = 0; k < sched_count; k++) begin
      int pair;
      pair = int'(sched_words[k][19:0]);
      sched_pair[k] = pair;
      sched_what[k] = int'(sched_words[k][21:20]);
      sched_cycle[k] = int'(sched_words[k][33:22]);
      sched_outputs[k] = int'(sched_words[k][45:34]);
      sched_steps[k] = int'(sched_words[k][57:46]);
      if (pair >= in_count || !(sched_what[k] inside {OFFER_SAMPLE, OFFER_APRIORI, OFFER_JUNK}) ||
          (sched_what[k] != OFFER_SAMPLE && (!pair_need_apr[pair] || sched_steps[k] > 0)))
        fail($sformatf("schedule line %0d for pair %0d does not fit the case", k, pair));
      case (sched_what[k])
        OFFER_SAMPLE: smp_sched[pair] = k;
        OFFER_APRIORI: apr_sched[pair] = k;
        default: junk_lines.push_back(k);
      endcase
      if (sched_what[k] == OFFER_SAMPLE && sched_steps[k] > 0 && !pair_first[pair]) begin
        int gap_pair;
        gap_pair = pair_sector_start[pair] + (pair - pair_sector_start[pair] > 128 ?
                                              pair - pair_sector_start[pair] - 128 : 0);
        if (hold_line_of.exists(gap_pair))
          fail($sformatf("schedule states hold steps twice in sector %0d", pair_sector[pair]));
        hold_line_of[gap_pair] = k;
      end
    end
    apr_extra_count += junk_lines.size();
    if (sched_count > 0)
      $display("case %s: %0d scheduled offers, cycles counted from the release of rst_det_n", case_name, sched_count);
  endtask

  // A scheduled offer goes in its cycle, once the stated number of output pairs has been received
  function automatic bit sched_open(int line);
    if (line < 0)
      return 1'b1;
    if (sched_cycle[line] > 0 && det_edges_since_release + 1 < sched_cycle[line])
      return 1'b0;
    return out_received >= sched_outputs[line];
  endfunction

  // Report a scheduled offer transferred in another cycle than stated
  task automatic check_sched_cycle(input int line, input string what);
    if (sched_cycle[line] > 0 && det_edges_since_release + 1 != sched_cycle[line])
      report_error($sformatf("%s transferred in cycle %0d, the schedule states cycle %0d", what,
                             det_edges_since_release + 1, sched_cycle[line]));
    else if (sched_cycle[line] > 0 || sched_outputs[line] > 0)
      $display("[%0.1f ns] cycle %0d: %s transferred in cycle %0d after the release, %0d output pairs received",
               $realtime, cycle + 1, what, det_edges_since_release + 1, out_received);
  endtask

  // Send a junk a priori pair that the schedule puts before the next a priori pair
  function automatic bit junk_due();
    int line;
    if (junk_next >= junk_lines.size() || apr_ptr >= apr_count)
      return 1'b0;
    line = junk_lines[junk_next];
    return apr_list[apr_ptr] == sched_pair[line] && sched_open(line);
  endfunction

  // Give the cycle from which a pair's step can be taken, or -1 until its sample and a priori pairs are in
  function automatic int step_ready(int pair);
    if (pair_need_apr[pair] && (apr_accept_cycle[pair] < 0 || apr_accept_cycle[pair] > accept_cycle[pair]))
      return apr_accept_cycle[pair];
    return accept_cycle[pair];
  endfunction

  // Compare the idle output cycles before a stalled sector with the pad and hold steps that the schedule states
  // The sector before leaves during the hold laps, and the stalled sector's outputs then follow as they would
  // without the stall, so its wait shows before its first output pair, but for the first cycle of the stall, which
  // is held without a step and so delays the outputs of the sector before. A stall after more than 128 of its
  // pairs has let the output pairs of all but the last 128 leave before the laps reach the banks, so there the gap
  // comes before the output pair 128 ahead of the stalled one. The gap holds the pad steps if it is the first
  // pair's, the hold steps and the cycles in which the stalled step was still missing after the laps, because
  // ext_ready stays high and the pipeline waits in no other cycle. The other output pairs follow without a gap.
  task automatic check_hold_count(input int idle);
    int line;
    int stalled;
    int pads;
    int wait_cycles;
    int expected;
    string parts;
    line = smp_sched[out_taken];
    if (line >= 0 && !pair_first[out_taken] && sched_steps[line] > 0 && idle != 0)
      report_error($sformatf("sector %0d: %0d idle cycles before the stalled pair's output pair %0d",
                             pair_sector[out_taken], idle, out_taken));
    if (!hold_line_of.exists(out_taken))
      return;

    // Count the cycles that the stalled step waited beyond the laps
    line = hold_line_of[out_taken];
    stalled = sched_pair[line];
    if (step_ready(stalled) < 0) begin
      report_error($sformatf("sector %0d: output pair %0d offered before the stalled pair %0d was taken",
                             pair_sector[out_taken], out_taken, stalled));
      return;
    end
    pads = pair_first[out_taken] && smp_sched[out_taken] >= 0 ? sched_steps[smp_sched[out_taken]] : 0;
    wait_cycles = step_ready(stalled) - step_ready(stalled - 1) - 2 - sched_steps[line];
    if (wait_cycles < 0)
      wait_cycles = 0;
    expected = pads + sched_steps[line] + wait_cycles;

    holds_counted++;
    parts = $sformatf("%0d pad steps, %0d hold steps before pair %0d and %0d cycles waiting for it", pads,
                      sched_steps[line], stalled, wait_cycles);
    if (idle != expected)
      report_error($sformatf("sector %0d: %0d idle cycles before its output pair %0d, expected %0d: %s",
                             pair_sector[out_taken], idle, out_taken, expected, parts));
    else
      $display("[%0.1f ns] cycle %0d: %0d idle cycles before output pair %0d of sector %0d: %s", $realtime,
               cycle + 1, idle, out_taken, pair_sector[out_taken], parts);
  endtask

  // Note a stall of the input streams for the latency check
  // In a scheduled case a stall holds only the pairs of the running sector, because the sector before moves on by
  // pad or hold steps, so its pairs stay checked.
  // A gap is a cycle in which the source offers nothing; the other stalls are cycles in which it waits for a ready.
  task automatic note_stall(input bit gap);
    int prior;
    int sector;
    if (sched_count == 0)
      last_disturb_cycle = cycle + 1;
    else if (smp_next > 0 && !pair_last[smp_next - 1]) begin
      sector = pair_sector[smp_next - 1];
      stall_cycle_of[sector] = cycle + 1;
      // count the cycles of the sources' gaps, each once whichever input left it
      if (gap && (!gap_cycle_of.exists(sector) || gap_cycle_of[sector] != cycle + 1)) begin
        gap_cycle_of[sector] = cycle + 1;
        gap_cycles_of[sector] = gap_cycles_of.exists(sector) ? gap_cycles_of[sector] + 1 : 1;
      end
    end

    // Count the sectors that stall while the last output pair of the sector before is still to come
    if (smp_next > 0 && !pair_last[smp_next - 1]) begin
      prior = pair_sector_start[smp_next - 1] - 1;
      if (prior >= 0 && out_taken <= prior)
        window_stalls[pair_sector[smp_next - 1]] = 1'b1;
    end
  endtask

  // Where the case states it, a pair whose own sector stalled after it leaves later than the latency limit by no
  // more than the cycles of the sources' gaps in that sector (Interface, Latency)
  task automatic check_held_latency(input int latency);
    int gaps;
    gaps = gap_cycles_of.exists(pair_sector[out_taken]) ? gap_cycles_of[pair_sector[out_taken]] : 0;
    held_latency_case++;
    if (latency > held_latency_max)
      held_latency_max = latency;
    if (latency > LATENCY_LIMIT + gaps)
      report_error($sformatf("pair %0d (sector %0d): latency %0d cycles, above the limit and the %0d gap cycles %s",
                             out_taken, pair_sector[out_taken], latency, gaps, "in its sector's input"));
  endtask

  function automatic bit stalled_after(int pair);
    return stall_cycle_of.exists(pair_sector[pair]) && stall_cycle_of[pair_sector[pair]] >= accept_cycle[pair];
  endfunction

  // Keep the streams free of gaps and back-pressure around a counted start, from a few pairs before it until
  // its first output pair is taken, so that the idle output cycles between the sectors equal the pad steps
  function automatic bit quiet();
    return quiet_start < start_count && smp_next + QUIET_BEFORE >= start_pair[quiet_start];
  endfunction

  function automatic bit withheld(int pair);
    return pair_start[pair] >= 0 && start_kind[pair_start[pair]] == START_WITHHELD;
  endfunction

  // A withheld a priori pair goes the stated number of cycles after its cutting pair, and only once the cut
  // sector's last output pair has been received
  function automatic bit withheld_due(int pair);
    if (smp_next <= pair || cycle + 1 < accept_cycle[pair] + start_wait[pair_start[pair]])
      return 1'b0;
    return out_taken >= pair;
  endfunction

  // A cutting pair waits until the decoder has sent the a priori pairs that it runs ahead
  function automatic bit ahead_sent(int pair);
    if (pair_start[pair] < 0 || start_ahead[pair_start[pair]] == 0)
      return 1'b1;
    return !apr_offering_extra && apr_extra_left == 0 && (apr_ptr >= apr_count || apr_list[apr_ptr] >= pair);
  endfunction

  // Compare the idle output cycles before a counted start with the pad steps that the vectors state
  task automatic check_pad_count(input int idle);
    int index;
    index = pair_start[out_taken];
    starts_counted++;
    if (idle != start_pads[index])
      report_error($sformatf("sector %0d: %0d pad steps counted before its first output pair %0d, the vectors state %0d",
                             pair_sector[out_taken], idle, out_taken, start_pads[index]));
    else
      $display("[%0.1f ns] cycle %0d: sector %0d started after %0d pad steps", $realtime, cycle + 1,
               pair_sector[out_taken], idle);
  endtask

  // Make one access on the four-phase register port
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
      waited++;
      if (waited > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack for %s of address %h after %0d clk_cfg cycles",
                       access_name(write), addr, CFG_TIMEOUT));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;

    // Hold the request a little, the acknowledge must stay up until it falls
    rng_cfg = next_random(rng_cfg);
    repeat (rng_cfg % 4)
      @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stuck high after the request for address %h fell", addr));
    end while (cfg_ack !== 1'b0);
    cfg_accesses++;
  endtask

  task automatic cfg_write(input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    cfg_access(1'b1, addr, data, rdata);
    if (addr != ADDR_CLEAR && addr != ADDR_STATUS && !(addr >= ADDR_CW_COUNT_LO && addr <= 6'h11))
      shadow[addr] = written_value(addr, data);
  endtask

  task automatic cfg_read(input logic [5:0] addr, output logic [15:0] rdata);
    cfg_access(1'b0, addr, 16'h0000, rdata);
  endtask

  task automatic cfg_expect(input logic [5:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] rdata;
    cfg_read(addr, rdata);
    if (rdata !== expected)
      report_error($sformatf("%s: address %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  // Read back a write, accepting the limited CW_LEN as well
  task automatic cfg_check_readback(input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    logic [15:0] expected;
    if (!readback_checkable(addr))
      return;
    cfg_read(addr, rdata);
    expected = written_value(addr, data);
    if (rdata === expected)
      return;
    if (addr == ADDR_CW_LEN && rdata === 16'(used_cw_len(data))) begin
      note($sformatf("CW_LEN write %h reads back limited as %h", data, rdata));
      shadow[addr] = rdata;
      return;
    end
    report_error($sformatf("write %h to address %h reads back %h, expected %h", data, addr, rdata, expected));
  endtask

  // Serve the vectors' register writes and the status reads after pad runs
  initial begin
    cfg_idle = 1'b1;
    forever begin
      wait (cfg_auto && (write_due || pad_status_request || apr_status_request || watch_due));
      cfg_idle = 1'b0;
      @(posedge clk_det);
      if (write_due) begin
        logic [5:0] addr;
        logic [15:0] data;
        addr = cfg_words[next_write][21:16];
        data = cfg_words[next_write][15:0];
        $display("[%0.1f ns] cycle %0d: write %h to address %h after %0d pairs", $realtime, cycle, data, addr,
                 cfg_pairs[next_write]);
        cfg_write(addr, data);
        writes_landed++;
        if (watch_enabled && addr == ADDR_TABLE_COMMIT && data[0]) begin
          start_watch(next_write);
          if (!write_near(next_write + 1, 2))
            poll_status();
        end
        cfg_check_readback(addr, data);
        next_write++;
        write_due = next_write_due();
      end else if (pad_status_request) begin
        check_sector_end(pad_wait_pair, 1'b1);
        pad_status_request = 1'b0;
      end else if (apr_status_request) begin
        check_sector_end(apr_wait_pair - 1, 1'b0);
        apr_status_request = 1'b0;
      end else if (watch_due) begin
        poll_status();
      end
      cfg_idle = 1'b1;
    end
  end

  // Read the status, counters and error energy after a pad run
  // A first pair that waits for its a priori pair may sit in the input buffer, so STATUS[3] is checked only
  // while the sample input is held.
  task automatic check_sector_end(input int pair, input bit input_held);
    logic [15:0] status;
    logic [15:0] low;
    logic [15:0] high;
    logic [95:0] record;
    int sector;
    int polls;
    sector = pair_sector[pair];
    cfg_read(ADDR_STATUS, status);
    if (status[4] !== 1'b0 || (input_held && status[3] !== 1'b0))
      report_error($sformatf("STATUS %h after the pad run of pair %0d: pad steps or sector still active",
                             status, pair));
    $display("[%0.1f ns] cycle %0d: STATUS %h after the pad run of sector %0d", $realtime, cycle, status, sector);

    // Poll until the pad run has ended, as a decoder would
    polls = 0;
    while (status[4] === 1'b1) begin
      cfg_read(ADDR_STATUS, status);
      polls++;
    end
    if (polls > 0)
      $display("[%0.1f ns] cycle %0d: pad run ended after %0d more STATUS reads", $realtime, cycle, polls);
    if (sector >= sector_word_count)
      return;
    record = sector_words[sector];
    if (err_checkable) begin
      cfg_read(ADDR_ERR_LO, low);
      cfg_read(ADDR_ERR_HI, high);
      if ({high, low} !== record[31:0])
        report_error($sformatf("ERR %0d after sector %0d, expected %0d", {high, low}, sector, record[31:0]));
    end
    if (counts_checkable) begin
      cfg_read(ADDR_CW_COUNT_LO, low);
      cfg_read(ADDR_CW_COUNT_HI, high);
      if ({high, low} !== record[63:32] - cw_count_base)
        report_error($sformatf("CW_COUNT %0d after sector %0d, expected %0d", {high, low}, sector,
                               record[63:32] - cw_count_base));
      cfg_read(ADDR_SEC_COUNT_LO, low);
      cfg_read(ADDR_SEC_COUNT_HI, high);
      if ({high, low} !== record[95:64] - sec_count_base)
        report_error($sformatf("SEC_COUNT %0d after sector %0d, expected %0d", {high, low}, sector,
                               record[95:64] - sec_count_base));
    end
    if (test_name == "drain" && input_held) begin
      check_clear(sector);
      if (sector == 0 && $test$plusargs("commit_after_pad"))
        commit_after_pad(pair + 1);
    end
  endtask

  // Read all three counters, each LO half before its HI half
  task automatic expect_counts(input logic [31:0] cw, input logic [31:0] sec, input logic [31:0] err,
                               input string what);
    cfg_expect(ADDR_CW_COUNT_LO, cw[15:0], {"CW_COUNT_LO ", what});
    cfg_expect(ADDR_CW_COUNT_HI, cw[31:16], {"CW_COUNT_HI ", what});
    cfg_expect(ADDR_SEC_COUNT_LO, sec[15:0], {"SEC_COUNT_LO ", what});
    cfg_expect(ADDR_SEC_COUNT_HI, sec[31:16], {"SEC_COUNT_HI ", what});
    cfg_expect(ADDR_ERR_LO, err[15:0], {"ERR_LO ", what});
    cfg_expect(ADDR_ERR_HI, err[31:16], {"ERR_HI ", what});
  endtask

  // Clear the counters one bit at a time at the sector ends of the drain case
  // The input is held and the pad run has ended, so no count meets a clear and every value is known. The first
  // sector's end clears the codeword count and the error energy, later ones the sector count, and from then on
  // the counters are checked as counts since the clear. Each HI half is read after its clear, because a clear
  // must leave the half that a LO read captured before it.
  task automatic check_clear(input int sector);
    logic [95:0] record;
    logic [31:0] cw;
    logic [31:0] sec;
    logic [31:0] err;
    if (sector >= sector_word_count || !err_checkable || !counts_checkable)
      return;
    record = sector_words[sector];
    cw = record[63:32] - cw_count_base;
    sec = record[95:64] - sec_count_base;
    err = record[31:0];
    $display("[%0.1f ns] cycle %0d: clearing counters after sector %0d at %0d codewords, %0d sectors, energy %0d",
             $realtime, cycle, sector, cw, sec, err);

    // Write the reserved bits alone
    cfg_write(ADDR_CLEAR, 16'hFFF8);
    cfg_expect(ADDR_CLEAR, 16'h0000, "CLEAR read back");
    expect_counts(cw, sec, err, "after a CLEAR of reserved bits");

    if (sector == 0) begin
      // Clear the error energy
      cfg_expect(ADDR_ERR_LO, err[15:0], "ERR_LO before its clear");
      cfg_write(ADDR_CLEAR, 16'h0004);
      cfg_expect(ADDR_ERR_HI, err[31:16], "ERR_HI captured before its clear");
      expect_counts(cw, sec, 0, "after a CLEAR of the error energy");

      // Clear the codeword count
      cfg_expect(ADDR_CW_COUNT_LO, cw[15:0], "CW_COUNT_LO before its clear");
      cfg_write(ADDR_CLEAR, 16'h0001);
      cfg_expect(ADDR_CW_COUNT_HI, cw[31:16], "CW_COUNT_HI captured before its clear");
      expect_counts(0, sec, 0, "after a CLEAR of the codeword count");
      cw_count_base = record[63:32];
    end else begin
      // Clear the sector count
      cfg_expect(ADDR_SEC_COUNT_LO, sec[15:0], "SEC_COUNT_LO before its clear");
      cfg_write(ADDR_CLEAR, 16'h0002);
      cfg_expect(ADDR_SEC_COUNT_HI, sec[31:16], "SEC_COUNT_HI captured before its clear");
      expect_counts(cw, 0, err, "after a CLEAR of the sector count");
      sec_count_base = record[95:64];
    end
  endtask

  // Tell whether the copy to rebuild is free
  // A copy is free once a step of the other copy has left the output stage, which is the first output pair after
  // the last one on the old copy. Pad steps carry the old copy, and the outputs dropped after hold laps count as
  // none, so the old copy's last output pair alone does not free it.
  function automatic bit copy_freed();
    return watch_free_pair < 0 || out_taken > watch_free_pair + 1;
  endfunction

  // Follow STATUS from a commit until the rebuilt copy is swapped in
  task automatic arm_watch(input int pair, input bit copy, input int free_pair, input int start_pair);
    if (watch_active)
      $display("[%0.1f ns] cycle %0d: STATUS after the commit due after %0d pairs: %s%s, restarted by a commit",
               $realtime, cycle, watch_pair, watch_trace, busy_text());
    watch_pair = pair;
    watch_copy = copy;
    watch_free_pair = free_pair;
    watch_start_pair = start_pair;
    watch_commit_cycle = last_ack_cycle;
    watch_free_cycle = -1;
    if (copy_freed())
      watch_free_cycle = watch_commit_cycle;
    watch_phase = 0;
    watch_busy_cycles = -1;
    watch_trace = "";
    watch_active = 1'b1;
    $display("[%0.1f ns] cycle %0d: following STATUS after the commit due after %0d pairs, copy %0d active",
             $realtime, cycle, watch_pair, watch_copy);
  endtask

  // Follow a commit of the vectors
  // Every write lands before the pair that it is due at, so the active copy at the commit, the last pair that used
  // the other copy and the next sector's first pair all follow from the vectors.
  task automatic start_watch(input int index);
    int pair;
    bit copy;
    bit pending;
    int last_used [2];
    int start_pair;
    int w;
    pair = cfg_pairs[index];

    // Replay the copies up to the commit
    copy = 1'b0;
    pending = 1'b0;
    last_used[0] = -1;
    last_used[1] = -1;
    w = 0;
    for (int i = 0; i < pair && i < in_count; i++) begin
      while (w < index && cfg_pairs[w] <= i) begin
        if (cfg_words[w][21:16] == ADDR_TABLE_COMMIT && cfg_words[w][0])
          pending = 1'b1;
        w++;
      end
      if (pair_first[i] && pending) begin
        copy = !copy;
        pending = 1'b0;
      end
      last_used[copy] = i;
    end
    start_pair = -1;
    for (int i = pair; i < in_count && start_pair < 0; i++)
      if (pair_first[i])
        start_pair = i;
    if (start_pair >= 0 && smp_next > start_pair) begin
      note($sformatf("commit due after %0d pairs landed after sector start %0d, STATUS not followed", pair,
                     start_pair));
      watch_active = 1'b0;
      watch_due = 1'b0;
      return;
    end
    arm_watch(pair, copy, last_used[!copy], start_pair);
  endtask

  // Commit twice around a sector start that follows a full pad run
  // The first commit, made with the input held, rebuilds the free copy with the same values, so the next sector
  // swaps it in and its outputs do not change. The second lands once that sector's first pair is taken. Every
  // output of the sector before has left by then, so the old copy is free at once and must be rebuilt within 64
  // cycles. The released RTL holds that rebuild until the new sector's first output has left.
  task automatic commit_after_pad(input int first);
    logic [15:0] status;
    $display("[%0.1f ns] cycle %0d: committing before and after the start of pair %0d", $realtime, cycle, first);
    cfg_write(ADDR_TABLE_COMMIT, 16'h0001);
    do
      cfg_read(ADDR_STATUS, status);
    while (status[0] === 1'b1);
    if (status[2:0] !== 3'b010)
      report_error($sformatf("STATUS %h after a commit with the input held, expected a rebuilt copy waiting", status));
    expected_status = 16'h0006;
    late_commit_pair = first;
  endtask

  initial begin
    late_commit_pair = -1;
    forever begin
      wait (late_commit_pair >= 0 && smp_next > late_commit_pair);
      cfg_take();
      cfg_write(ADDR_TABLE_COMMIT, 16'h0001);
      arm_watch(late_commit_pair, 1'b1, late_commit_pair - 1, -1);
      late_commit_pair = -1;
      cfg_auto = 1'b1;
    end
  end

  // Poll only while no write is near
  // A poll delays the next write by up to one access, which the tables run cannot afford just before a sector
  // start, so polls stop while that write is due within the given number of accesses (a pair a cycle at most).
  function automatic bit write_near(input int index, input int accesses);
    int cycles;
    cycles = $rtoi(accesses * ACCESS_CFG_CYCLES * cfg_period_ns / period_ns);
    return index < cfg_count && cfg_pairs[index] <= smp_next + cycles;
  endfunction

  // Note when the copy to rebuild is free
  always @(negedge clk_det) begin
    if (watch_active && watch_free_cycle < 0 && copy_freed())
      watch_free_cycle = cycle + 1;
    watch_due = watch_active && !write_near(next_write, 1);
  end

  function automatic string busy_text();
    if (watch_busy_cycles < 0)
      return "";
    return $sformatf(", last busy read %0d cycles after the copy was free", watch_busy_cycles);
  endfunction

  // Read STATUS once and place it in the rebuild's sequence
  // The states are busy with the old copy active, then waiting, then the other copy active. Busy must end within
  // 64 cycles of the copy being free and the swap needs the next first pair taken. Where nothing stalls the
  // pipeline, waiting must also end within a few cycles of that pair.
  task automatic poll_status();
    logic [15:0] status;
    int request_cycle;
    bit start_taken;
    int phase;
    string what;
    if (!watch_active)
      return;
    request_cycle = cycle;
    start_taken = watch_start_pair >= 0 && smp_next > watch_start_pair;
    cfg_read(ADDR_STATUS, status);
    what = $sformatf("STATUS %h read %0d cycles after the commit due after %0d pairs", status,
                     request_cycle - watch_commit_cycle, watch_pair);
    phase = -1;
    if (status[2:0] === {watch_copy, 2'b01})
      phase = 0;
    else if (status[2:0] === {watch_copy, 2'b10})
      phase = 1;
    else if (status[2:0] === {!watch_copy, 2'b00})
      phase = 2;

    if (phase < 0)
      report_error($sformatf("%s: expected a rebuild busy or waiting with copy %0d active, or copy %0d active",
                             what, watch_copy, !watch_copy));
    else if (phase < watch_phase)
      report_error($sformatf("%s: the rebuild went back after %s", what, watch_trace));
    else if (phase == 0 && watch_free_cycle >= 0 && request_cycle > watch_free_cycle + REBUILD_CYCLES + WATCH_SLACK)
      report_error($sformatf("%s: still busy %0d cycles after copy %0d was free", what,
                             request_cycle - watch_free_cycle, !watch_copy));
    else if (phase == 2 && (watch_start_pair < 0 || smp_next <= watch_start_pair))
      report_error($sformatf("%s: copy %0d active before the next sector's first pair was taken", what,
                             !watch_copy));
    else if (phase == 1 && expect_ready && start_taken &&
             request_cycle > accept_cycle[watch_start_pair] + WATCH_SLACK)
      report_error($sformatf("%s: still waiting %0d cycles after pair %0d started the next sector", what,
                             request_cycle - accept_cycle[watch_start_pair], watch_start_pair));
    if (phase < 0) begin
      watch_active = 1'b0;
      watch_due = 1'b0;
      return;
    end

    if (phase == 0 && watch_free_cycle >= 0)
      watch_busy_cycles = request_cycle - watch_free_cycle;
    case (phase)
      0: watch_trace = {watch_trace, "b"};
      1: watch_trace = {watch_trace, "w"};
      default: watch_trace = {watch_trace, "s"};
    endcase
    watch_phase = phase;
    if (phase == 2 || (phase == 1 && watch_start_pair < 0)) begin
      $display("[%0.1f ns] cycle %0d: STATUS after the commit due after %0d pairs: %s%s (b busy, w waiting, s swapped)",
               $realtime, cycle, watch_pair, watch_trace, busy_text());
      watch_active = 1'b0;
      watch_due = 1'b0;
    end
  endtask

  // Take the register port from the write server
  task automatic cfg_take();
    cfg_auto = 1'b0;
    @(negedge clk_cfg);
    wait (cfg_idle);
  endtask

  task automatic clear_stream_state();
    smp_next = 0;
    smp_offering = 1'b0;
    smp_gap_left = 0;
    apr_ptr = 0;
    apr_offering = 1'b0;
    apr_gap_left = 0;
    apr_wait_pair = -1;
    apr_wait_left = 0;
    apr_released_pair = -1;
    apr_status_sent = 1'b0;
    apr_status_request = 1'b0;
    ext_low_left = 0;
    pad_wait = 1'b0;
    pad_wait_left = 0;
    pad_status_sent = 1'b0;
    pad_status_request = 1'b0;
    out_taken = 0;
    quiet_start = 0;
    ext_low_forced = 0;
    apr_extra_left = 0;
    apr_offering_extra = 1'b0;
    apr_extras_taken = 0;
    starts_counted = 0;
    out_received = 0;
    junk_next = 0;
    holds_counted = 0;
    stall_cycle_of.delete();
    gap_cycle_of.delete();
    gap_cycles_of.delete();
    held_latency_case = 0;
    held_latency_max = 0;
    window_stalls.delete();
    for (int i = 0; i < in_count; i++) begin
      accept_cycle[i] = -1;
      apr_accept_cycle[i] = -1;
    end
    latency_checked_case = 0;
    latency_stalled_case = 0;
    head_seen = 1'b0;
    ext_valid_last = 1'b0;
    ext_taken_last = 1'b0;
    ext_word_last = '0;
    backpressure_since_empty = 1'b0;
    last_disturb_cycle = cycle;
    last_accept_cycle = cycle;
    last_apr_cycle = cycle;
    last_output_cycle = cycle;
    first_output_cycle = -1;
    sectors_done = 0;
    next_write = 0;
    writes_landed = 0;
    write_due = next_write_due();
    for (int i = 0; i < 64; i++)
      shadow[i] = reset_value(6'(i));
  endtask

  // Offer the next sample pair or leave a gap
  // Hold the input while a register write is due, so that the write lands before the next sector starts.
  // The tables run does not hold it, because a held input stalls the pipeline and hides a rebuild that
  // waits for a copy to be freed by a stall.
  function automatic bit sample_may_start();
    if (smp_next >= in_count || (write_due && hold_for_writes) || pad_wait)
      return 1'b0;
    if (smp_gap_left > 0) begin
      smp_gap_left--;
      return 1'b0;
    end
    if (!ahead_sent(smp_next) || !sched_open(smp_sched[smp_next]))
      return 1'b0;
    if (smp_next > 0 && !pair_first[smp_next] && smp_gap_per_mille > 0 && !quiet()) begin
      rng_smp = next_random(rng_smp);
      if (rng_smp % 1000 < smp_gap_per_mille) begin
        rng_smp = next_random(rng_smp);
        smp_gap_left = rng_smp % smp_gap_max;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit apr_may_start();
    int pair;
    if (apr_ptr >= apr_count)
      return 1'b0;
    pair = apr_list[apr_ptr];
    if (apr_held(pair) && apr_released_pair != pair)
      return 1'b0;
    if (withheld(pair) && !withheld_due(pair))
      return 1'b0;
    if (!sched_open(apr_sched[pair]))
      return 1'b0;
    // Send nothing past a cut sector's stream until the cycle after the cutting pair, because the detector
    // drops the pairs that it holds then
    if (pair_cut_before[pair] >= 0 &&
        (smp_next <= pair_cut_before[pair] || cycle + 1 <= accept_cycle[pair_cut_before[pair]]))
      return 1'b0;
    if (quiet())
      apr_gap_left = 0;
    if (apr_gap_left > 0) begin
      apr_gap_left--;
      return 1'b0;
    end
    if (!pair_first[pair] && apr_gap_per_mille > 0 && !quiet()) begin
      rng_apr = next_random(rng_apr);
      if (rng_apr % 1000 < apr_gap_per_mille) begin
        rng_apr = next_random(rng_apr);
        apr_gap_left = rng_apr % apr_gap_max;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Keep ext_ready high while a write is due, so that the pairs already taken reach the counters before
  // a CLEAR lands.
  function automatic bit choose_ext_ready();
    if (ext_low_forced > 0) begin
      ext_low_forced--;
      return 1'b0;
    end
    if (ext_low_per_mille == 0 || smp_next < backpressure_from_pair || write_due || quiet())
      return 1'b1;
    if (ext_low_left > 0) begin
      ext_low_left--;
      return 1'b0;
    end
    rng_ext = next_random(rng_ext);
    if (rng_ext % 1000 < ext_low_per_mille) begin
      rng_ext = next_random(rng_ext);
      ext_low_left = (rng_ext % 4 != 0) ? 0 : 1 + (rng_ext >> 8) % 7;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Describe what the stimulus waits for in a stall report
  function automatic string stall_text();
    int pair;
    if (smp_next < in_count && smp_sched[smp_next] >= 0 && out_received < sched_outputs[smp_sched[smp_next]])
      return $sformatf(", sample pair %0d scheduled after output pair %0d", smp_next,
                       sched_outputs[smp_sched[smp_next]] - 1);
    if (apr_ptr >= apr_count)
      return "";
    pair = apr_list[apr_ptr];
    if (apr_sched[pair] >= 0 && out_received < sched_outputs[apr_sched[pair]])
      return $sformatf(", a priori pair %0d of sector %0d scheduled after output pair %0d of sector %0d", pair,
                       pair_sector[pair], sched_outputs[apr_sched[pair]] - 1,
                       pair_sector[sched_outputs[apr_sched[pair]] - 1]);
    if (withheld(pair) && smp_next > pair)
      return $sformatf(", a priori pairs of sector %0d withheld for output pair %0d of the cut sector",
                       pair_sector[pair], pair - 1);
    if (!apr_held(pair) || apr_released_pair == pair)
      return "";
    if (out_taken < pair)
      return $sformatf(", a priori pairs of sector %0d held for output pair %0d of the sector before",
                       pair_sector[pair], pair - 1);
    return $sformatf(", a priori pairs of sector %0d held for the end of the pad run", pair_sector[pair]);
  endfunction

  // Check one output pair against the model and the sign rule
  task automatic check_output(input logic [15:0] actual);
    logic [15:0] expected;
    logic [11:0] la_pair;
    expected = out_words[out_taken][15:0];
    if (out_taken >= in_count) begin
      report_error($sformatf("extra output pair %0d: %s", out_taken, pair_text(actual)));
      return;
    end
    if (actual !== expected)
      report_error($sformatf("pair %0d (sector %0d): expected %s, got %s", out_taken, pair_sector[out_taken],
                             pair_text(expected), pair_text(actual)));
    // Recover the reliability value V from the extrinsic and the La that was sent, V = ext + La for a 0 and
    // -(ext + La) for a 1. A clamped extrinsic, or a zero that replaced an opposing sign at the top code,
    // gives no value.
    la_pair = pair_need_apr[out_taken] ? in_words[out_taken][27:16] : 12'h000;
    for (int b = 0; b < 2; b++) begin
      int ext;
      int la;
      int reliability;
      bit decision;
      ext = int'($signed(actual[2 + 6 * b +: 6]));
      la = int'($signed(la_pair[6 * b +: 6]));
      decision = actual[b];
      reliability = decision ? -(ext + la) : ext + la;
      if (ext == -32) begin
        report_error($sformatf("pair %0d bit %0d: ext_llr -32 is outside -31 to +31", out_taken, b));
        continue;
      end
      if (ext == 31 || ext == -31)
        continue;
      if (ext == 0 && (decision ? la < -20 : la > 20))
        continue;
      if (!(reliability inside {0, 1, 2, 4, 6, 9, 14, 20}))
        report_error($sformatf("pair %0d bit %0d: ext %0d with La %0d and decision %0d gives no reliability value",
                               out_taken, b, ext, la, decision));
      else if (reliability == 20 && (decision ? ext > 0 : ext < 0))
        report_error($sformatf("pair %0d bit %0d: ext %0d opposes decision %0d at the top reliability (La %0d)",
                               out_taken, b, ext, decision, la));
    end
  endtask

  // Drive and watch the three streams, half a cycle from each clk_det edge
  always @(negedge clk_det) begin
    logic [15:0] word_now;
    word_now = {ext_last, ext_first, ext_llr, ext_bit};

    // Check readies and valid low from the third edge in reset to the first edge after it
    if ((!rst_det_n && det_edges_in_reset >= 3) || (rst_det_n && det_edges_since_release <= 1)) begin
      if (smp_ready !== 1'b0 || apr_ready !== 1'b0 || ext_valid !== 1'b0)
        report_error($sformatf("in reset: smp_ready %b apr_ready %b ext_valid %b", smp_ready, apr_ready,
                               ext_valid));
    end else if (rst_det_n && det_edges_since_release >= 3) begin
      if ($isunknown({smp_ready, apr_ready, ext_valid, word_now, scan_out}))
        report_error($sformatf("unknown output: smp_ready %b apr_ready %b ext_valid %b ext %h scan_out %h",
                               smp_ready, apr_ready, ext_valid, word_now, scan_out));
    end

    if (mode == MODE_IDLE) begin
      smp_valid = 1'b0;
      apr_valid = 1'b0;
      ext_ready = 1'b1;
    end

    if (mode == MODE_RUN && rst_det_n) begin
      bit smp_take;
      bit apr_take;
      bit ext_take;
      out_received = out_taken;

      // Check that an offered pair stays until taken
      if (ext_valid_last && !ext_taken_last && (ext_valid !== 1'b1 || word_now !== ext_word_last))
        report_error($sformatf("output pair %0d changed before it was taken: %s, then valid %b %s", out_taken,
                               pair_text(ext_word_last), ext_valid, pair_text(word_now)));

      // Drive ext_ready and take the output pair
      // A low ext_ready also counts for two more edges, because the pipeline enable sees a registered copy.
      ext_ready = choose_ext_ready();
      if (!ext_ready) begin
        backpressure_since_empty = 1'b1;
        last_disturb_cycle = cycle + 3;
      end
      if (ext_valid === 1'b1 && !head_seen) begin
        head_seen = 1'b1;
        head_offer_cycle = cycle + 1;
      end
      ext_take = (ext_valid === 1'b1) && ext_ready;
      // Latency counts edges from the one that takes a sample pair to the first one that offers its output
      // pair. It is checked only when ext_ready stayed high since the pipeline was last empty and nothing
      // disturbed the stream between those two edges. A scheduled case must check every pair but those whose
      // own sector stalled after they were taken.
      if (ext_take) begin
        check_output(word_now);
        if (out_taken < in_count && accept_clean[out_taken] && last_disturb_cycle < accept_cycle[out_taken] &&
            !stalled_after(out_taken)) begin
          int latency;
          latency = head_offer_cycle - accept_cycle[out_taken];
          latency_checked++;
          latency_checked_case++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            report_error($sformatf("pair %0d: latency %0d cycles, accepted at cycle %0d, offered at cycle %0d",
                                   out_taken, latency, accept_cycle[out_taken], head_offer_cycle));
        end else if (out_taken < in_count && stalled_after(out_taken)) begin
          latency_stalled_case++;
          if (held_latency_checked)
            check_held_latency(head_offer_cycle - accept_cycle[out_taken]);
        end else if (out_taken < in_count && sched_count > 0) begin
          report_error($sformatf("pair %0d (sector %0d): latency not checked, but its sector did not stall after it",
                                 out_taken, pair_sector[out_taken]));
        end
        if (out_taken < in_count && pair_start[out_taken] >= 0)
          check_pad_count(cycle - last_output_cycle);
        if (out_taken < in_count && sched_count > 0)
          check_hold_count(cycle - last_output_cycle);
        if (first_output_cycle < 0)
          first_output_cycle = cycle + 1;
        last_output_cycle = cycle + 1;
        if (word_now[15]) begin
          sectors_done++;
          if (sectors_done % progress_stride == 0 || sectors_done == sector_count)
            $display("[%0.1f ns] cycle %0d: sector %0d of %0d done, %0d of %0d pairs out", $realtime, cycle + 1,
                     sectors_done, sector_count, out_taken + 1, in_count);
        end
        out_taken++;
        head_seen = 1'b0;
        while (quiet_start < start_count && out_taken > start_pair[quiet_start])
          quiet_start++;
      end
      ext_valid_last = (ext_valid === 1'b1);
      ext_taken_last = ext_take;
      ext_word_last = word_now;

      // Hold the input after a flagged sector end until its pad run is over
      if (pad_wait && out_taken > pad_wait_pair) begin
        if (pad_wait_left > 0)
          pad_wait_left--;
        else if (!pad_status_sent) begin
          pad_status_request = 1'b1;
          pad_status_sent = 1'b1;
        end else if (!pad_status_request)
          pad_wait = 1'b0;
      end

      // Offer and take sample pairs
      // A mid-sector gap or a stall delays the pairs in flight, so their latency is not checked.
      if (!smp_offering && sample_may_start()) begin
        smp_offering = 1'b1;
        smp_data = in_words[smp_next][15:0];
        smp_first = in_words[smp_next][28];
        smp_last = in_words[smp_next][29];
      end
      smp_valid = smp_offering;

      // Expect every pair to be taken at once where nothing stalls the pipeline
      if (expect_ready && smp_offering && smp_next > 0 && smp_ready !== 1'b1)
        report_error($sformatf("pair %0d of sector %0d waits with smp_ready low, although nothing stalls the pipeline",
                               smp_next, pair_sector[smp_next]));
      // A gap before a cutting pair stalls the pipeline too, because no pad run covers it
      if (!smp_offering && smp_ready === 1'b1 && smp_next > 0 && smp_next < in_count && !pair_last[smp_next - 1])
        note_stall(1'b1);
      if (smp_offering && smp_ready !== 1'b1)
        note_stall(1'b0);
      smp_take = smp_offering && (smp_ready === 1'b1);
      if (smp_take) begin
        if (pair_first[smp_next] && writes_landed < cfg_count && cfg_pairs[writes_landed] <= smp_next)
          report_error($sformatf("sector %0d starts at pair %0d before the write due after %0d pairs has landed",
                                 pair_sector[smp_next], smp_next, cfg_pairs[writes_landed]));
        if (smp_sched[smp_next] >= 0)
          check_sched_cycle(smp_sched[smp_next], $sformatf("sample pair %0d", smp_next));
        accept_cycle[smp_next] = cycle + 1;
        accept_clean[smp_next] = !backpressure_since_empty;
        last_accept_cycle = cycle + 1;
        // Skip the pad wait where the decoder holds the next sector's a priori pairs instead
        if (pair_pad[smp_next] && !apr_held(smp_next + 1)) begin
          pad_wait = 1'b1;
          pad_wait_pair = smp_next;
          pad_status_sent = 1'b0;
          rng_misc = next_random(rng_misc);
          pad_wait_left = PAD_WAIT + rng_misc % 8;
        end
        // Time the next sector start after the stated idle cycles, with ext_ready low in the first ones
        if (smp_next + 1 < in_count && pair_start[smp_next + 1] >= 0 && start_kind[pair_start[smp_next + 1]] == START_GAP)
        begin
          smp_gap_left = start_wait[pair_start[smp_next + 1]];
          ext_low_forced = start_low[pair_start[smp_next + 1]];
        end
        smp_next++;
        smp_offering = 1'b0;
      end
      write_due = next_write_due();

      // Release a held sector's a priori pairs once the earlier outputs are in and the pad run has ended
      if (apr_ptr < apr_count && apr_held(apr_list[apr_ptr]) && apr_released_pair != apr_list[apr_ptr] &&
          out_taken >= apr_list[apr_ptr]) begin
        if (apr_wait_pair != apr_list[apr_ptr]) begin
          apr_wait_pair = apr_list[apr_ptr];
          apr_status_sent = 1'b0;
          rng_misc = next_random(rng_misc);
          apr_wait_left = PAD_WAIT + rng_misc % 8;
        end
        if (apr_wait_left > 0)
          apr_wait_left--;
        else if (!apr_status_sent) begin
          apr_status_request = 1'b1;
          apr_status_sent = 1'b1;
        end else if (!apr_status_request) begin
          apr_released_pair = apr_wait_pair;
          $display("[%0.1f ns] cycle %0d: a priori pairs of sector %0d released", $realtime, cycle,
                   pair_sector[apr_wait_pair]);
        end
      end

      // Offer and take a priori pairs
      if (case_uses_apr) begin
        // Report a withheld a priori pair that falls due before the cut sector's last output pair is in
        if (apr_ptr < apr_count && withheld(apr_list[apr_ptr]) && smp_next > apr_list[apr_ptr] &&
            cycle + 1 == accept_cycle[apr_list[apr_ptr]] + start_wait[pair_start[apr_list[apr_ptr]]] &&
            out_taken < apr_list[apr_ptr])
          report_error($sformatf("sector %0d: a priori pairs due %0d cycles after the cutting pair, but output pair %0d %s",
                                 pair_sector[apr_list[apr_ptr]], start_wait[pair_start[apr_list[apr_ptr]]],
                                 apr_list[apr_ptr] - 1, "of the cut sector has not been received"));

        // Queue a junk a priori pair where the schedule puts one
        if (!apr_offering && apr_extra_left == 0 && junk_due()) begin
          apr_extra_left = 1;
          junk_next++;
        end

        // Run ahead of a cut with junk a priori pairs, or offer the next pair
        if (!apr_offering && apr_extra_left > 0) begin
          apr_offering = 1'b1;
          apr_offering_extra = 1'b1;
          rng_apr = next_random(rng_apr);
          apr_llr = rng_apr[27:16];
        end else if (!apr_offering && apr_may_start()) begin
          apr_offering = 1'b1;
          apr_llr = in_words[apr_list[apr_ptr]][27:16];
        end
        apr_valid = apr_offering;
        if (!apr_offering && apr_ready === 1'b1 && apr_ptr < apr_count)
          note_stall(1'b1);
        apr_take = apr_offering && (apr_ready === 1'b1);
        if (apr_take && apr_offering_extra) begin
          apr_extra_left--;
          apr_extras_taken++;
          apr_offering_extra = 1'b0;
          apr_offering = 1'b0;
          last_apr_cycle = cycle + 1;
        end else if (apr_take) begin
          if (apr_sched[apr_list[apr_ptr]] >= 0)
            check_sched_cycle(apr_sched[apr_list[apr_ptr]], $sformatf("a priori pair %0d", apr_list[apr_ptr]));
          apr_accept_cycle[apr_list[apr_ptr]] = cycle + 1;
          if (apr_list[apr_ptr] + 1 < in_count && pair_start[apr_list[apr_ptr] + 1] >= 0)
            apr_extra_left = start_ahead[pair_start[apr_list[apr_ptr] + 1]];
          apr_ptr++;
          apr_offering = 1'b0;
          last_apr_cycle = cycle + 1;
        end
      end else begin
        // Offer junk that must be ignored while the a priori input is off
        rng_apr = next_random(rng_apr);
        apr_valid = rng_apr[3] || test_name == "workload";
        apr_llr = rng_apr[27:16];
        if (apr_ready !== 1'b0)
          report_error("apr_ready high although no sector or CTRL enables the a priori input");
      end

      if (smp_next == out_taken && ext_ready)
        backpressure_since_empty = 1'b0;

      // Stop a run in which no stream moves
      if (out_taken < in_count && cycle - last_accept_cycle > STALL_LIMIT && cycle - last_apr_cycle > STALL_LIMIT &&
          cycle - last_output_cycle > STALL_LIMIT)
        fail({$sformatf("deadlock: no sample, a priori or output transfer for %0d cycles, ", STALL_LIMIT),
              $sformatf("%0d of %0d sample pairs, %0d of %0d a priori pairs and %0d output pairs taken, ", smp_next,
                        in_count, apr_ptr, apr_count, out_taken),
              $sformatf("write due %b, pad wait %b%s", write_due, pad_wait, stall_text())});
    end else if (mode == MODE_RUN) begin
      ext_valid_last = 1'b0;
    end

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d clk_det cycles", watchdog_cycles));
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");
  end

  // Reset both domains together
  task automatic power_on_reset();
    rst_det_n = 1'b0;
    rst_cfg_n = 1'b0;
    cw_count_base = 0;
    sec_count_base = 0;
    watch_enabled = test_name == "commit" || test_name == "tables";
    watch_active = 1'b0;
    watch_due = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk_det);
        #(0.25 * period_ns);
        rst_det_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_cfg);
        #1.3;
        rst_cfg_n = 1'b1;
      end
    join
    $display("[%0.1f ns] resets released", $realtime);
  endtask

  always @(posedge cfg_ack) begin
    last_ack_rise = $realtime;
    last_ack_cycle = cycle;
    ack_rises++;
  end

  // Hold rst_det_n low mid-cycle for a number of clk_det cycles
  task automatic detector_reset_start();
    @(posedge clk_det);
    #(0.3 * period_ns);
    rst_det_n = 1'b0;
  endtask

  task automatic detector_reset(input int cycles_low);
    detector_reset_start();
    repeat (cycles_low) @(posedge clk_det);
    #(0.25 * period_ns);
    rst_det_n = 1'b1;
  endtask

  // Wait for every output pair and watch the idle tail
  task automatic finish_stream();
    int tail_start;
    cfg_auto = 1'b1;
    wait (smp_next == in_count && out_taken == in_count && !pad_wait);
    tail_start = cycle;
    $display("[%0.1f ns] cycle %0d: all %0d output pairs checked", $realtime, cycle, out_taken);
    while (cycle < tail_start + TAIL_CYCLES) begin
      @(negedge clk_det);
      if (ext_valid === 1'b1)
        report_error($sformatf("output pair offered after the last expected one: %s",
                               pair_text({ext_last, ext_first, ext_llr, ext_bit})));
    end
    wait (next_write == cfg_count && cfg_idle);
    if (apr_ptr != apr_count)
      report_error($sformatf("only %0d of %0d a priori pairs were taken", apr_ptr, apr_count));
    if (apr_extras_taken != apr_extra_count || starts_counted != start_count)
      report_error($sformatf("%0d of %0d a priori pairs ahead of cuts taken, %0d of %0d counted starts checked",
                             apr_extras_taken, apr_extra_count, starts_counted, start_count));
    if (window_stalls.size() > 0)
      $display("[%0.1f ns] sectors that stalled while the sector before was still leaving: %0d", $realtime,
               window_stalls.size());
    if (sched_count > 0) begin
      int holds_stated;
      holds_stated = 0;
      for (int k = 0; k < sched_count; k++)
        if (sched_what[k] == OFFER_SAMPLE && sched_steps[k] > 0 && !pair_first[sched_pair[k]])
          holds_stated++;
      if (holds_counted != holds_stated)
        report_error($sformatf("%0d of %0d scheduled hold counts checked", holds_counted, holds_stated));
      $display("[%0.1f ns] latency checked on %0d output pairs, %0d held by a stall of their own sector", $realtime,
               latency_checked_case, latency_stalled_case);
    end
    if (held_latency_checked) begin
      if (held_latency_case == 0)
        report_error("no output pair held by a stall of its own sector had its latency checked");
      $display("[%0.1f ns] latency of %0d output pairs held by a stall of their own sector checked, at most %0d cycles",
               $realtime, held_latency_case, held_latency_max);
    end
  endtask

  // Read the counters and the status once the case has drained
  task automatic check_counters();
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] status;
    cfg_take();
    cfg_read(ADDR_CW_COUNT_LO, low);
    cfg_read(ADDR_CW_COUNT_HI, high);
    if ({high, low} !== expected_cw_count - cw_count_base)
      report_error($sformatf("CW_COUNT %0d, expected %0d", {high, low}, expected_cw_count - cw_count_base));
    cfg_read(ADDR_SEC_COUNT_LO, low);
    cfg_read(ADDR_SEC_COUNT_HI, high);
    if ({high, low} !== expected_sec_count - sec_count_base)
      report_error($sformatf("SEC_COUNT %0d, expected %0d", {high, low}, expected_sec_count - sec_count_base));
    if (err_checkable) begin
      cfg_read(ADDR_ERR_LO, low);
      cfg_read(ADDR_ERR_HI, high);
      if ({high, low} !== sector_words[sector_word_count - 1][31:0])
        report_error($sformatf("ERR %0d, expected %0d for the last sector", {high, low},
                               sector_words[sector_word_count - 1][31:0]));
      else
        $display("[%0.1f ns] error energy of the last sector %0d", $realtime, {high, low});
    end
    cfg_read(ADDR_STATUS, status);
    if (status !== expected_status)
      report_error($sformatf("STATUS %h at the end, expected %h", status, expected_status));
    $display("[%0.1f ns] counters: %0d codewords, %0d sectors, STATUS %h", $realtime,
             expected_cw_count - cw_count_base, expected_sec_count - sec_count_base, status);
    cfg_auto = 1'b1;
  endtask

  // Play the whole case once
  task automatic run_case();
    clear_stream_state();
    cfg_auto = 1'b1;
    mode = MODE_RUN;
    finish_stream();
    check_counters();
  endtask

  // Check that table writes are staged until a commit
  // An idle detector frees the inactive copy at once and rebuilds it in at most 64 clk_det cycles, so STATUS
  // shows 100 cycles later whether a rebuild was started.
  task automatic check_table_staging();
    logic [15:0] status;
    $display("[%0.1f ns] checking that table writes wait for TABLE_COMMIT", $realtime);
    cfg_write(ADDR_TAP0, 16'h0021);
    cfg_write(ADDR_PRED2, 16'h0003);
    cfg_write(ADDR_TABLE_COMMIT, 16'hFFFE);
    repeat (100) @(posedge clk_det);
    cfg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b000)
      report_error($sformatf("STATUS %h after table writes without a commit, expected no rebuild", status));
    cfg_expect(ADDR_TAP0, 16'h0021, "staged TAP0");
    cfg_expect(ADDR_PRED2, 16'h0003, "staged PRED2");

    cfg_write(ADDR_TABLE_COMMIT, 16'h0001);
    repeat (100) @(posedge clk_det);
    cfg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b010)
      report_error($sformatf("STATUS %h after a commit, expected a rebuilt copy waiting (bit 1)", status));
    cfg_expect(ADDR_TAP0, 16'h0021, "TAP0 after a commit");
    cfg_expect(ADDR_TABLE_COMMIT, 16'h0000, "TABLE_COMMIT after a commit");
  endtask

  // Check reset values, reserved bits, ignored writes and the table staging
  task automatic check_register_map();
    logic [15:0] rdata;
    $display("[%0.1f ns] checking reset values of all 64 addresses", $realtime);
    for (int addr = 0; addr < 64; addr++)
      cfg_expect(6'(addr), reset_value(6'(addr)), "reset value");
    check_table_staging();

    // Write all ones everywhere, which also commits an all-ones table
    $display("[%0.1f ns] writing all ones to every register", $realtime);
    for (int addr = 0; addr < 64; addr++) begin
      if (6'(addr) == ADDR_CLEAR)
        continue;
      cfg_write(6'(addr), 16'hFFFF);
      cfg_read(6'(addr), rdata);
      if (!readback_checkable(6'(addr)))
        continue;
      if (6'(addr) == ADDR_CW_LEN && rdata === 16'h0080)
        note("CW_LEN write FFFF reads back limited as 0080");
      else if (rdata !== written_value(6'(addr), 16'hFFFF))
        report_error($sformatf("write FFFF to address %h reads back %h, expected %h", 6'(addr), rdata,
                               written_value(6'(addr), 16'hFFFF)));
    end
    for (int addr = ADDR_METRIC_SHIFT; addr <= ADDR_PRED2; addr++)
      cfg_expect(6'(addr), written_value(6'(addr), 16'hFFFF), "staged value after the all-ones commit");

    detector_reset(12);
    repeat (8) @(posedge clk_det);
    $display("[%0.1f ns] checking that rst_det_n restored the registers", $realtime);
    for (int addr = 0; addr <= ADDR_TABLE_COMMIT; addr++)
      cfg_expect(6'(addr), reset_value(6'(addr)), "value after rst_det_n");
  endtask

  // Reset the detector at 20 phases of a register access
  // The reset outlasts every acknowledge path, so cfg_ack rising before its release shows that clk_det performed
  // the access before the reset, and rising after it that clk_det performed it after. The request level passes
  // a clk_cfg capture and a two-flop synchronizer, so it cannot take effect before the third clk_det edge after
  // the clk_cfg edge that sees cfg_req, and must have taken effect by the fourth clk_det edge after the next
  // clk_cfg edge. The detector enters reset by the third clk_det edge after rst_det_n falls, and may enter it at
  // once. Outside these bounds the outcome is known from the ports, and within them either is right. There an
  // access that is lost in the reset and performed again looks like one performed after it, so the reset check
  // with idle streams probes the clk_det side for that case.
  task automatic sweep_reset_fall(input bit write);
    int before_count;
    int after_count;
    before_count = 0;
    after_count = 0;
    $display("[%0.1f ns] sweeping rst_det_n over a register %s", $realtime, access_name(write));
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      realtime reset_time;
      realtime reset_entered;
      realtime release_time;
      realtime earliest;
      realtime latest;
      real offset;
      int rises_before;
      bit performed_before;
      string when;
      logic [15:0] rdata;
      logic [15:0] actual;
      logic [15:0] expected;
      string what;

      // Start from a known TAP0 with the handshake at rest
      cfg_write(ADDR_TAP0, 16'h0005);
      repeat (4) @(posedge clk_cfg);
      offset = 2.5 * phase + 0.37;
      what = $sformatf("%s of TAP0 with rst_det_n %0.2f ns after cfg_req", access_name(write), offset);
      rises_before = ack_rises;

      // Run the access, the reset and the edge record together
      fork
        cfg_access(write, ADDR_TAP0, 16'h0025, rdata);
        begin
          @(posedge cfg_req);
          #(offset);
          reset_time = $realtime;
          rst_det_n = 1'b0;
          repeat (3) @(posedge clk_det);
          reset_entered = $realtime;
          repeat (SWEEP_RESET_CYCLES - 3) @(posedge clk_det);
          #(0.25 * period_ns);
          release_time = $realtime;
          rst_det_n = 1'b1;
        end
        begin
          @(posedge cfg_req);
          @(posedge clk_cfg);
          repeat (3) @(posedge clk_det);
          earliest = $realtime;
          @(posedge clk_cfg);
          repeat (4) @(posedge clk_det);
          latest = $realtime;
        end
      join
      repeat (4) @(posedge clk_cfg);

      // Decide from cfg_ack whether clk_det performed the access before the reset
      performed_before = ack_rises > rises_before && last_ack_rise < release_time;
      if (ack_rises - rises_before != 1)
        report_error($sformatf("%s: cfg_ack rose %0d times", what, ack_rises - rises_before));
      if (performed_before && reset_entered <= earliest)
        report_error($sformatf("%s: %s%s", what, "cfg_ack rose during the reset, but the request cannot have ",
                               "reached clk_det before it, so the access was performed in reset"));
      if (!performed_before && reset_time > latest)
        report_error($sformatf("%s: %s", what,
                               "cfg_ack rose only after the reset, but clk_det must have performed the access before it"));
      if (!performed_before && last_ack_rise - release_time > ACK_AFTER_RESET_NS)
        report_error($sformatf("%s: cfg_ack rose %0.1f ns after the reset ended, expected the access at once",
                               what, last_ack_rise - release_time));

      // Check the value read, or read the write back
      if (write) begin
        cfg_read(ADDR_TAP0, actual);
        expected = performed_before ? reset_value(ADDR_TAP0) : 16'h0025;
      end else begin
        actual = rdata;
        expected = performed_before ? 16'h0005 : reset_value(ADDR_TAP0);
      end
      when = "after";
      if (performed_before)
        when = "before";
      if (actual !== expected)
        report_error($sformatf("%s: TAP0 %h, expected %h for an access performed %s the reset", what, actual,
                               expected, when));
      else
        $display("[%0.1f ns] phase %0d: %s, performed %s the reset, TAP0 %h", $realtime, phase, what, when,
                 actual);
      if (performed_before)
        before_count++;
      else
        after_count++;
    end
    if (before_count == 0 || after_count == 0)
      report_error($sformatf("the rst_det_n sweep of a %s performed %0d accesses before the reset and %0d after",
                             access_name(write), before_count, after_count));
  endtask

  // Release the detector reset at 20 phases of a register access raised during it
  // The access must wait and be performed once, in the first clk_det cycle after the reset.
  task automatic sweep_reset_release();
    $display("[%0.1f ns] sweeping the release of rst_det_n over register accesses", $realtime);
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      realtime release_time;
      real offset;
      int rises_before;
      bit write;
      logic [15:0] rdata;
      logic [15:0] actual;
      logic [15:0] expected;
      string what;

      cfg_write(ADDR_TAP0, 16'h0005);
      repeat (4) @(posedge clk_cfg);
      write = phase[0];
      offset = 0.53 * phase + 0.2;
      what = $sformatf("%s of TAP0 with rst_det_n released %0.2f ns after cfg_req", access_name(write), offset);

      // Raise the request during the reset and release it a little later
      detector_reset_start();
      repeat (12) @(posedge clk_det);
      rises_before = ack_rises;
      fork
        cfg_access(write, ADDR_TAP0, 16'h0025, rdata);
        begin
          @(posedge cfg_req);
          #(offset);
          release_time = $realtime;
          rst_det_n = 1'b1;
        end
      join
      repeat (4) @(posedge clk_cfg);

      // Check for one acknowledge, given soon after the release, and the value
      if (ack_rises - rises_before != 1)
        report_error($sformatf("%s: cfg_ack rose %0d times", what, ack_rises - rises_before));
      if (last_ack_rise - release_time > ACK_AFTER_RESET_NS)
        report_error($sformatf("%s: cfg_ack rose %0.1f ns after the release, expected the access at once", what,
                               last_ack_rise - release_time));
      if (write) begin
        cfg_read(ADDR_TAP0, actual);
        expected = 16'h0025;
      end else begin
        actual = rdata;
        expected = reset_value(ADDR_TAP0);
      end
      if (actual !== expected)
        report_error($sformatf("%s: TAP0 %h, expected %h", what, actual, expected));
      else
        $display("[%0.1f ns] phase %0d: %s, TAP0 %h", $realtime, phase, what, actual);
    end
  endtask

  // Cut a register write with rst_cfg_n at 20 phases of the access
  // clk_det performs the write at the third clk_det edge after the clk_cfg edge that first sees cfg_req, and by the
  // fourth after the clk_cfg edge that follows. rst_cfg_n reaches the request synchronizer on clk_det through a
  // two-flop synchronizer, so it clears the request level from the third clk_det edge after the fall, and a write
  // at that edge still lands. The old value must therefore remain where that edge comes before the earliest write,
  // and the new one must be read where the reset falls after the latest. Either is right in between. cfg_ack may
  // still rise at the first two clk_cfg edges of the reset, as the reset passes the bridge's own synchronizer, but
  // only for a write that landed, and never later.
  task automatic sweep_port_reset(input logic [5:0] addr, input logic [15:0] old_value, input logic [15:0] new_value);
    int old_count;
    int new_count;
    int open_count;
    old_count = 0;
    new_count = 0;
    open_count = 0;
    $display("[%0.1f ns] sweeping rst_cfg_n over a write of %h to address %h", $realtime, new_value, addr);
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      realtime request_time;
      realtime capture_offset;
      realtime reset_time;
      realtime reset_reached;
      realtime earliest;
      realtime latest;
      real offset;
      int rises_before;
      int rises_at_fall;
      int rises_in_reset;
      bit acknowledged;
      logic [15:0] actual;
      string what;
      string outcome;

      // Start from the old value with the handshake at rest
      // Step finely across the clk_cfg edge that takes the request, then coarsely over the rest of the handshake.
      cfg_write(addr, old_value);
      repeat (4) @(posedge clk_cfg);
      offset = phase < SWEEP_PHASES / 2 ? 0.53 * phase + 0.2 : 4.7 * (phase - SWEEP_PHASES / 2) + 6.1;
      what = $sformatf("write of %h to address %h cut by rst_cfg_n %0.2f ns after cfg_req", new_value, addr, offset);
      rises_before = ack_rises;

      fork
        // Raise the request, and finish the handshake if it completes before the reset
        begin
          @(negedge clk_cfg);
          cfg_we = 1'b1;
          cfg_addr = addr;
          cfg_wdata = new_value;
          cfg_req = 1'b1;
          do
            @(negedge clk_cfg);
          while (rst_cfg_n && cfg_ack !== 1'b1);
          if (rst_cfg_n) begin
            @(negedge clk_cfg);
            cfg_req = 1'b0;
          end
        end

        // Cut the request with the reset and abandon it
        begin
          @(posedge cfg_req);
          request_time = $realtime;
          #(offset);
          reset_time = $realtime;
          rises_at_fall = ack_rises;
          rst_cfg_n = 1'b0;
          cfg_req = 1'b0;
          repeat (2) @(posedge clk_cfg);
          @(negedge clk_cfg);
          rises_in_reset = ack_rises;
          repeat (4) @(posedge clk_cfg);
          #1.2;
          rst_cfg_n = 1'b1;
        end
        begin
          @(negedge rst_cfg_n);
          repeat (3) @(posedge clk_det);
          reset_reached = $realtime;
        end

        // Record the edges that bound the write
        begin
          @(posedge cfg_req);
          @(posedge clk_cfg);
          capture_offset = $realtime - det_rise_time;
          repeat (3) @(posedge clk_det);
          earliest = $realtime;
          @(posedge clk_cfg);
          repeat (4) @(posedge clk_det);
          latest = $realtime;
        end
      join
      repeat (4) @(posedge clk_cfg);

      // Check the acknowledge and read the register back
      acknowledged = rises_in_reset > rises_before;
      if (ack_rises != rises_in_reset)
        report_error($sformatf("%s: cfg_ack rose %0d times after the second clk_cfg edge of the reset", what,
                               ack_rises - rises_in_reset));
      if (rises_in_reset - rises_before > 1)
        report_error($sformatf("%s: cfg_ack rose %0d times", what, rises_in_reset - rises_before));
      cfg_read(addr, actual);
      outcome = "either value";
      if (reset_reached < earliest)
        outcome = "the old value";
      else if (reset_time > latest)
        outcome = "the new value";
      if (actual !== old_value && actual !== new_value)
        report_error($sformatf("%s: reads %h, neither the old %h nor the new %h", what, actual, old_value, new_value));
      else if (actual === new_value && reset_reached < earliest)
        report_error($sformatf("%s: reads the new %h, but the reset reached clk_det before the write could", what,
                               actual));
      else if (actual === old_value && reset_time > latest)
        report_error($sformatf("%s: reads the old %h, but clk_det must have written it before the reset", what,
                               actual));
      else if (actual === old_value && acknowledged)
        report_error($sformatf("%s: cfg_ack rose, but the old %h reads back", what, actual));
      else begin
        string acknowledge;
        acknowledge = "";
        if (rises_at_fall > rises_before)
          acknowledge = ", acknowledged before the reset";
        else if (acknowledged)
          acknowledge = ", acknowledged in the reset";
        $display("[%0.1f ns] phase %0d: %s, clk_cfg edge %0.3f ns after clk_det, %s allowed, reads %h%s", $realtime,
                 phase, what, capture_offset, outcome, actual, acknowledge);
      end
      if (actual === old_value)
        old_count++;
      if (actual === new_value)
        new_count++;
      if (outcome == "either value")
        open_count++;
    end
    $display("[%0.1f ns] rst_cfg_n sweep of address %h: %0d old, %0d new, %0d phases open to either", $realtime, addr,
             old_count, new_count, open_count);
    if (old_count == 0 || new_count == 0)
      report_error($sformatf("the rst_cfg_n sweep of address %h read the old value %0d times and the new one %0d times",
                             addr, old_count, new_count));
  endtask

  // Apply each reset alone in mid-traffic and across register accesses
  task automatic run_resets();
    int trigger_pair;
    logic [15:0] rdata;
    int accept_wait;

    check_register_map();
    clear_stream_state();

    // Pick a sector start about a third into the case for the detector reset
    trigger_pair = -1;
    for (int i = in_count / 3; i < in_count; i++)
      if (pair_first[i] && i > 0) begin
        trigger_pair = i;
        break;
      end
    if (trigger_pair < 0)
      trigger_pair = in_count / 3;

    // Reset the detector in mid-traffic after a committed write that must not survive
    cfg_auto = 1'b1;
    mode = MODE_RUN;
    wait (smp_next > trigger_pair);
    cfg_take();
    $display("[%0.1f ns] cycle %0d: writing and committing PRED2 after pair %0d", $realtime, cycle, smp_next - 1);
    cfg_write(ADDR_PRED2, 16'h0015);
    cfg_write(ADDR_TABLE_COMMIT, 16'h0001);

    // Let some outputs be compared first, but reset before a sector could start with the new PRED2
    while (out_taken < 16 && smp_next < in_count && !(pair_first[smp_next] && smp_next > trigger_pair))
      @(negedge clk_det);
    $display("[%0.1f ns] cycle %0d: resetting the detector after %0d pairs in and %0d out", $realtime, cycle,
             smp_next, out_taken);
    mode = MODE_FROZEN;
    detector_reset(12);
    $display("[%0.1f ns] cycle %0d: detector reset released after %0d of %0d pairs out", $realtime, cycle, out_taken,
             in_count);
    clear_stream_state();
    mode = MODE_RUN;
    fork
      begin
        cfg_read(ADDR_PRED2, rdata);
        if (rdata !== 16'h0000)
          report_error($sformatf("PRED2 reads %h after the detector reset, expected 0000", rdata));
        cfg_read(ADDR_CTRL, rdata);
        if (rdata !== 16'h0000)
          report_error($sformatf("CTRL reads %h after the detector reset, expected 0000", rdata));
        cfg_read(ADDR_STATUS, rdata);
        if (rdata[2:0] !== 3'b000)
          report_error($sformatf("STATUS %h after the detector reset, expected no rebuild and copy 0", rdata));
      end
      begin
        accept_wait = 0;
        while (smp_next == 0 && accept_wait < 6) begin
          @(negedge clk_det);
          accept_wait++;
        end
        if (smp_next == 0 && !write_due)
          report_error("the first pair after the detector reset was not taken within 6 cycles");
        else
          $display("[%0.1f ns] first pair after the reset taken %0d cycles after release", $realtime, accept_wait);
      end
    join
    cfg_auto = 1'b1;

    // Reset the register port in mid-traffic
    wait (smp_next > (2 * in_count) / 3);
    cfg_take();
    $display("[%0.1f ns] cycle %0d: resetting the register port after pair %0d", $realtime, cycle, smp_next - 1);
    @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b0;
    repeat (6) @(posedge clk_cfg);
    #1.2;
    rst_cfg_n = 1'b1;
    cfg_write(ADDR_TAP1, 16'h0017);
    cfg_expect(ADDR_TAP1, 16'h0017, "TAP1 written in the first cycle after the register port reset");
    cfg_expect(ADDR_CW_LEN, shadow[ADDR_CW_LEN], "CW_LEN after the register port reset");
    cfg_expect(ADDR_ID, ID_VALUE, "ID after the register port reset");

    // Cut a read with the register port reset
    $display("[%0.1f ns] cycle %0d: cutting a read with the register port reset", $realtime, cycle);
    @(negedge clk_cfg);
    cfg_we = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_req = 1'b1;
    repeat (2) @(negedge clk_cfg);
    #0.7;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (6) @(posedge clk_cfg);
    #1.2;
    rst_cfg_n = 1'b1;
    cfg_expect(ADDR_ID, ID_VALUE, "ID after a read cut by the register port reset");
    cfg_expect(ADDR_CW_LEN, shadow[ADDR_CW_LEN], "CW_LEN after a read cut by the register port reset");
    cfg_auto = 1'b1;

    finish_stream();
    check_counters();

    // Reset the detector across register accesses
    cfg_take();
    mode = MODE_IDLE;
    sweep_reset_fall(1'b0);
    sweep_reset_fall(1'b1);
    sweep_reset_release();
    sweep_port_reset(ADDR_CW_LEN, 16'h0040, 16'h0062);
  endtask

  // Set the stream settings of one test
  task automatic set_stimulus();
    ext_low_per_mille = 0;
    smp_gap_per_mille = 0;
    smp_gap_max = 1;
    apr_gap_per_mille = 0;
    apr_gap_max = 1;
    backpressure_from_pair = 0;
    hold_for_writes = 1'b1;
    expect_ready = 1'b0;
    decoder_holds_apr = 1'b0;
    held_latency_checked = 1'b0;
    case (test_name)
      "workload": expect_ready = 1'b1;
      "tables": begin
        hold_for_writes = 1'b0;
        expect_ready = 1'b1;
      end
      "resets": ;
      "backpressure": begin
        ext_low_per_mille = 250;
        smp_gap_per_mille = 100;
        smp_gap_max = 4;
        apr_gap_per_mille = 100;
        apr_gap_max = 4;
      end
      "apriori": begin
        smp_gap_per_mille = 3;
        smp_gap_max = 3;
        apr_gap_per_mille = 5;
        apr_gap_max = 6;
      end
      "repeat": begin
        ext_low_per_mille = 60;
        smp_gap_per_mille = 3;
        smp_gap_max = 3;
        apr_gap_per_mille = 5;
        apr_gap_max = 6;
        decoder_holds_apr = 1'b1;
      end
      "cwlen", "r3", "exact", "config", "drain", "commit", "ends", "start", "cuts": begin
        ext_low_per_mille = 60;
        smp_gap_per_mille = 5;
        smp_gap_max = 3;
        apr_gap_per_mille = 5;
        apr_gap_max = 3;
      end
      "pad_starts", "cut_waits", "cut_apriori": begin
        ext_low_per_mille = 60;
        smp_gap_per_mille = 5;
        smp_gap_max = 3;
        apr_gap_per_mille = 5;
        apr_gap_max = 3;
      end
      // The stall cases do not hold the input for a write, which would move their scheduled pairs. Each of
      // their writes lands long before the sector that it is for.
      "stall_ahead", "stall_ahead_two", "stall_cut", "stall_gap", "stall_noisy_ahead", "stall_noisy_gap",
      "stall_noisy_cut", "stall_noisy_late", "stall_window_edge", "stall_apriori_laps", "stall_cut_lap":
        hold_for_writes = 1'b0;
      // A gap of one cycle inside the hold window: every pair after it is taken at once, and the pairs before it
      // leave later by that cycle alone
      "stall_one_gap": begin
        hold_for_writes = 1'b0;
        expect_ready = 1'b1;
        held_latency_checked = 1'b1;
      end
      // Gaps of two or more cycles, and a second gap, inside the hold window: every pair after a gap is taken at
      // once, the pairs before it leave later by their sector's gap cycles alone, and the sector before within the
      // latency limit
      "stall_two_gap", "stall_late_gap", "stall_second_gap": begin
        hold_for_writes = 1'b0;
        expect_ready = 1'b1;
        held_latency_checked = 1'b1;
      end
      "apriori_clear": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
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
    if (test_names.size() == 0)
      test_names.push_back("workload");
  endtask

  // Select and start the run
  initial begin
    error_count = 0;
    first_error = "";
    cycle = 0;
    det_edges_in_reset = 0;
    det_edges_since_release = 0;
    mode = MODE_IDLE;
    cfg_auto = 1'b0;
    cfg_accesses = 0;
    latency_max = 0;
    latency_checked = 0;
    notes = 0;
    last_ack_rise = 0;
    ack_rises = 0;
    write_due = 1'b0;
    pad_status_request = 1'b0;
    apr_status_request = 1'b0;
    decoder_holds_apr = 1'b0;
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

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_tests();
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 10;
    rng_smp = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    rng_apr = 32'h2468_ACE1 ^ (seed * 32'h85EB_CA6B);
    rng_ext = 32'h1357_9BDF ^ (seed * 32'hC2B2_AE35);
    rng_misc = 32'h0F1E_2D3C ^ (seed * 32'h27D4_EB2F);
    rng_cfg = 32'h3C6E_F372 ^ (seed * 32'h1656_67B1);
    #0;

    // Play each case from a reset of both domains
    foreach (test_names[i]) begin
      test_name = test_names[i];
      if (test_names.size() > 1 || !$value$plusargs("case=%s", case_name))
        case_name = test_name;
      $display("test=%s case=%s seed=%0d clk_det period %0.3f ns, clk_cfg phase %0.3f ns", test_name, case_name,
               seed, period_ns, cfg_phase_ns);
      set_stimulus();
      load_case();
      plan_case();
      if (test_name != "backpressure")
        backpressure_from_pair = in_count / 2;
      watchdog_cycles = cycle + 20 * in_count + 100000;
      if (test_name == "resets")
        watchdog_cycles = cycle + 2 * (20 * in_count + 100000);
      mode = MODE_IDLE;
      clear_stream_state();

      power_on_reset();
      if (test_name == "resets")
        run_resets();
      else
        run_case();
      $display("[%0.1f ns] case %s done", $realtime, case_name);
    end

    mode = MODE_IDLE;
    repeat (10) @(posedge clk_det);
    $display("summary: %0d pairs in the last case, latency checked on %0d pairs, largest %0d cycles, %0d accesses",
             in_count, latency_checked, latency_max, cfg_accesses);
    if (test_name == "workload" && last_output_cycle > first_output_cycle)
      $display("FIGURE throughput_mbps %0.2f",
               2.0 * (in_count - 1) / ((last_output_cycle - first_output_cycle) * period_ns) * 1000.0);
    if (test_name == "workload")
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");
    if (error_count > 0)
      fail($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("BENCH PASS");
    $finish;
  end

endmodule
