// Register writes at sector starts and cuts
`timescale 1ns/1ps

module sector_start_tb;

  localparam int MAX_PAIRS = 8192;
  localparam int MAX_WRITES = 64;
  localparam int MAX_SECTORS = 32;
  localparam int SECTORS = 6;
  localparam int SECTOR_PAIRS = 128;
  localparam int CFG_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 300;
  localparam int ERROR_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int EPOCH_STEPS = 32;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int PLAN_LEAD = 3;
  localparam int STOP_LEAD = 8;
  localparam int STOP_CYCLES = 4;
  localparam int STOP_TIMEOUT = 100;
  localparam int RELEASE_LEAD = 2;

  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_CW_LEN = 6'h02;
  localparam logic [5:0] ADDR_METRIC_SHIFT = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h0A;
  localparam logic [5:0] ADDR_CLEAR = 6'h0B;
  localparam logic [5:0] ADDR_CW_COUNT_LO = 6'h0C;
  localparam logic [5:0] ADDR_CW_COUNT_HI = 6'h0D;
  localparam logic [5:0] ADDR_SEC_COUNT_LO = 6'h0E;
  localparam logic [5:0] ADDR_SEC_COUNT_HI = 6'h0F;
  localparam logic [5:0] ADDR_ERR_LO = 6'h10;
  localparam logic [5:0] ADDR_ERR_HI = 6'h11;
  localparam logic [5:0] ADDR_TABLE_COMMIT = 6'h12;

  // Sectors whose first pair meets a CTRL write
  localparam int SECTOR_BACKPRESSURE = 1;
  localparam int SECTOR_APRIORI = 2;
  localparam int SECTOR_REBUILD = 3;
  localparam int SECTOR_TAKE = 4;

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
  string revision;
  string cases_dir;
  string test;
  int seed;
  int early;
  int late;
  int watchdog_cycles;
  real cfg_phase_ns;
  logic [15:0] ctrl_mask;

  // Vectors
  logic [31:0] in_words [MAX_PAIRS];
  logic [31:0] out_words [MAX_PAIRS];
  logic [63:0] cfg_words [MAX_WRITES];
  logic [95:0] reg_words [MAX_SECTORS];
  int in_count;
  int cfg_count;
  int write_pair [MAX_WRITES];
  logic [5:0] write_addr [MAX_WRITES];
  logic [15:0] write_data [MAX_WRITES];
  bit write_placed [MAX_WRITES];
  bit write_served [MAX_WRITES];
  int sector_count;
  int first_pair [MAX_SECTORS + 1];
  bit sector_apr [MAX_SECTORS];
  bit sector_cut [MAX_SECTORS];
  bit sector_pad [MAX_SECTORS];
  bit sector_copy [MAX_SECTORS];
  bit sector_waiting [MAX_SECTORS];
  int apr_list [MAX_PAIRS];
  int apr_count;

  // Stream control from the main thread
  int smp_limit;
  int apr_limit;
  bit ext_hold;
  bit ext_stop;
  int ext_release;
  int ext_release_cycle;
  int gate_pair;
  bit gate_open;
  bit gate_armed;
  bit gate_fired;
  int gate_ticks;

  // Stream state
  int cycle;
  int smp_next;
  bit smp_offering;
  int apr_ptr;
  bit apr_offering;
  int out_taken;
  bit ext_valid_last;
  bit ext_taken_last;
  logic [15:0] ext_word_last;

  // Probe records
  int takes;
  bit pad_run_last;
  int pad_runs_ended;
  string write_scenario;
  int write_sector;
  int ctrl_write_cycle [MAX_SECTORS];
  int take_first_cycle [MAX_SECTORS];
  int commit_cycle;
  int busy_rise_cycle;
  int busy_fall_cycle;
  bit busy_last;
  int last_take_cycle;
  int hold_steps;

  // Planned accesses and the runs at exact cycles
  real det_rise_time;
  real det_period;
  int planned_cycle;
  int smp_gate_pair;
  int smp_gate_cycle;
  int watch_pair;
  int watch_cycle;
  bit watch_head;
  bit watch_take;
  bit watch_busy;
  int apr_gate_sector;
  int apr_gate_outputs;
  int junk_sector;
  bit junk_offering;
  int junk_taken;
  bit drop_seen;
  bit drop_check;
  int drop_held;
  int pads_since_take;
  int pads_total;
  bit write_running_last;
  int running_rise_cycle;
  bit running_last;
  int cw_event_cycle;
  int sector_event_cycle;
  int err_event_cycle;
  int last_out_cycle;
  int last_transfer_cycle;
  int cut_pads [MAX_SECTORS];
  int cut_gap [MAX_SECTORS];
  bit cut_busy [MAX_SECTORS];
  bit take_swap [MAX_SECTORS];
  bit pad_waited [MAX_SECTORS];
  int end_pair;

  // Test processes
  bit play_start;
  bit play_done;

  // Register port requests
  bit port_start;
  bit port_write;
  logic [5:0] port_addr;
  logic [15:0] port_wdata;
  logic [15:0] port_rdata;

  // Errors
  int error_count;
  string first_error;

  function automatic string llr_text(logic [11:0] llr);
    return $sformatf("%0d %0d", $signed(llr[5:0]), $signed(llr[11:6]));
  endfunction

  function automatic string pair_text(logic [15:0] word);
    return $sformatf("bit %b llr %s first %b last %b", word[1:0], llr_text(word[13:2]), word[14], word[15]);
  endfunction

  function automatic string sector_tag(int sector);
    case (test)
      "start": ;
      "edges": return sector < 5 ? "V4" : "V5";
      "cut_ready": return "cut without a wait";
      "cut_rebuild": return "V1";
      "cut_apriori": return "V2";
      default: return test;
    endcase
    case (sector)
      SECTOR_BACKPRESSURE: return "R21a";
      SECTOR_APRIORI: return "R21c";
      SECTOR_REBUILD: return "R21b";
      SECTOR_TAKE, SECTOR_TAKE + 1: return "R22";
      default: return $sformatf("sector %0d", sector);
    endcase
  endfunction

  function automatic int sector_of(int pair);
    for (int s = sector_count - 1; s >= 0; s--)
      if (pair >= first_pair[s])
        return s;
    return 0;
  endfunction

  task automatic fail(input string reason);
    $display("[%0.1f ns] cycle %0d", $realtime, cycle);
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
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("%s (%0d errors)", first_error, error_count));
  endtask

  function automatic logic [15:0] written_value(logic [5:0] addr, logic [15:0] data);
    case (addr)
      ADDR_CTRL: return data & ctrl_mask;
      ADDR_METRIC_SHIFT: return data & 16'h0007;
      6'h02: return data & 16'h00FE;
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: return data & 16'h003F;
      default: return 16'h0000;
    endcase
  endfunction

  // Generate both clocks at a fixed phase per seed
  initial begin
    clk_det = 1'b0;
    clk_cfg = 1'b0;
    // Seed 3 keeps the rising edges of clk_cfg off every clk_det edge for the whole run. Other seeds pass too.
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

  // Keep the time of the last clk_det rising edge for planned accesses
  always @(posedge clk_det) begin
    det_period = $realtime - det_rise_time;
    det_rise_time = $realtime;
  end

  // Load the case and check that it has the layout the scenarios need
  task automatic load_case();
    string path;
    int sector;
    logic [15:0] ctrl;
    int write_index;

    for (int i = 0; i < MAX_PAIRS; i++) begin
      in_words[i] = 32'hFFFF_FFFF;
      out_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_WRITES; i++)
      cfg_words[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    path = {cases_dir, "/ctrl_start.in.hex"};
    $display("loading %s", path);
    $readmemh(path, in_words);
    path = {cases_dir, "/ctrl_start.out.hex"};
    $display("loading %s", path);
    $readmemh(path, out_words);
    path = {cases_dir, "/ctrl_start.cfg.hex"};
    $display("loading %s", path);
    $readmemh(path, cfg_words);

    in_count = 0;
    while (in_count < MAX_PAIRS && in_words[in_count][31] === 1'b0)
      in_count++;
    cfg_count = 0;
    while (cfg_count < MAX_WRITES && cfg_words[cfg_count][63:42] === 22'h0)
      cfg_count++;
    for (int i = 0; i < cfg_count; i++) begin
      write_pair[i] = int'(cfg_words[i][41:22]);
      write_addr[i] = cfg_words[i][21:16];
      write_data[i] = cfg_words[i][15:0];
    end

    // Six sectors of 128 pairs, full pad runs except after sector 4
    sector_count = SECTORS;
    if (in_count != SECTORS * SECTOR_PAIRS)
      fail($sformatf("layout: %0d sample pairs, expected %0d", in_count, SECTORS * SECTOR_PAIRS));
    for (int i = 0; i < in_count; i++) begin
      bit first;
      bit last;
      bit pad;
      first = (i % SECTOR_PAIRS) == 0;
      last = (i % SECTOR_PAIRS) == SECTOR_PAIRS - 1;
      pad = last && i / SECTOR_PAIRS != SECTOR_TAKE;
      if (in_words[i][28] !== first || in_words[i][29] !== last || in_words[i][30] !== pad)
        fail($sformatf("layout: pair %0d has first %b last %b pad %b, expected %b %b %b", i, in_words[i][28],
                       in_words[i][29], in_words[i][30], first, last, pad));
      if (out_words[i][31:16] !== 16'h0000)
        fail($sformatf("layout: no output pair %0d in the vectors", i));
    end
    for (int s = 0; s <= SECTORS; s++)
      first_pair[s] = s * SECTOR_PAIRS;

    // Writes: CTRL at the starts of sectors 1 to 3, the commit just ahead of the one at sector 3, and CTRL one
    // pair into sector 4
    for (int i = 0; i < cfg_count; i++) begin
      sector = sector_of(write_pair[i]);
      if (i > 0 && write_pair[i] < write_pair[i - 1])
        fail($sformatf("layout: write %0d is out of order", i));
      if (write_pair[i] == first_pair[sector] && !(sector inside {SECTOR_BACKPRESSURE, SECTOR_APRIORI,
                                                                  SECTOR_REBUILD}))
        fail($sformatf("layout: write %0d at the start of sector %0d, which has no scenario", i, sector));
      if (write_pair[i] == first_pair[sector] && write_addr[i] != ADDR_CTRL &&
          !(sector == SECTOR_REBUILD && write_addr[i] == ADDR_TABLE_COMMIT))
        fail($sformatf("layout: write %0d to address %h at the start of sector %0d", i, write_addr[i], sector));
      if (sector >= SECTOR_TAKE && !(write_pair[i] == first_pair[SECTOR_TAKE] + 1 && write_addr[i] == ADDR_CTRL))
        fail($sformatf("layout: write %0d after pair %0d, expected only CTRL at pair %0d from sector %0d on", i,
                       write_pair[i], first_pair[SECTOR_TAKE] + 1, SECTOR_TAKE));
    end
    for (int s = SECTOR_BACKPRESSURE; s <= SECTOR_REBUILD; s++)
      if (find_ctrl_write(first_pair[s]) < 0)
        fail($sformatf("layout: no CTRL write at the start of sector %0d", s));
    if (find_ctrl_write(first_pair[SECTOR_TAKE] + 1) < 0)
      fail($sformatf("layout: no CTRL write at pair %0d", first_pair[SECTOR_TAKE] + 1));

    // Derive the a priori use of each sector as the model applies the writes
    ctrl = 16'h0000;
    write_index = 0;
    apr_count = 0;
    for (int i = 0; i < in_count; i++) begin
      while (write_index < cfg_count && write_pair[write_index] <= i) begin
        if (write_addr[write_index] == ADDR_CTRL)
          ctrl = write_data[write_index];
        write_index++;
      end
      if (i % SECTOR_PAIRS == 0)
        sector_apr[i / SECTOR_PAIRS] = ctrl[0];
      if (sector_apr[i / SECTOR_PAIRS]) begin
        apr_list[apr_count] = i;
        apr_count++;
      end
    end
    if (!sector_apr[SECTOR_BACKPRESSURE] || !sector_apr[SECTOR_TAKE])
      fail("layout: sectors 1 and 4 must use a priori LLRs, so that their first pairs can wait for them");
    $display("case ctrl_start: %0d pairs, %0d writes, %0d a priori pairs, a priori in sectors %b (sector 0 right)",
             in_count, cfg_count, apr_count, {sector_apr[5], sector_apr[4], sector_apr[3], sector_apr[2],
                                             sector_apr[1], sector_apr[0]});
  endtask

  function automatic int find_ctrl_write(int pair);
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair && write_addr[i] == ADDR_CTRL)
        return i;
    return -1;
  endfunction

  // Make the accesses on the four-phase register port, one at a time
  // The handshake runs in this one process and cfg_access hands each access
  // to it, because every call of a task gets its own copy of the body in the
  // compiled bench, and with dozens of calls the build took a minute.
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
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (waited > CFG_TIMEOUT)
          fail($sformatf("no cfg_ack for the access to address %h after %0d clk_cfg cycles", port_addr, CFG_TIMEOUT));
      end while (cfg_ack !== 1'b1);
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
                            output logic [15:0] rdata);
    port_write = write;
    port_addr = addr;
    port_wdata = data;
    port_start = 1'b1;
    wait (!port_start);
    rdata = port_rdata;
  endtask

  // Perform every write due at one pair, then read each back
  task automatic writes_at(input int pair, input string scenario);
    logic [15:0] rdata;
    int sector;
    sector = sector_of(pair);
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair && !write_placed[i]) begin
        write_served[i] = 1'b1;
        write_scenario = (write_addr[i] == ADDR_CTRL) ? scenario : "";
        write_sector = sector;
        $display("[%0.1f ns] cycle %0d: write %h to address %h at pair %0d%s", $realtime, cycle, write_data[i],
                 write_addr[i], pair, scenario == "" ? "" : {" for ", scenario});
        cfg_access(1'b1, write_addr[i], write_data[i], rdata);
      end
    write_scenario = "";
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair && !write_placed[i]) begin
        cfg_access(1'b0, write_addr[i], 16'h0000, rdata);
        if (rdata !== written_value(write_addr[i], write_data[i]))
          report_error($sformatf("write %h to address %h reads back %h, expected %h", write_data[i],
                                 write_addr[i], rdata, written_value(write_addr[i], write_data[i])));
        else if (write_addr[i] == ADDR_CTRL)
          $display("[%0.1f ns] cycle %0d: CTRL reads back %h", $realtime, cycle, rdata);
      end
  endtask

  // Offer the pairs up to a limit and wait until the port has taken them
  task automatic send_until(input int pair);
    smp_limit = pair;
    ext_stop = 1'b0;
    ext_release = 0;
    wait (smp_next >= pair);
  endtask

  // Wait until back-pressure has stopped every advance
  task automatic wait_stopped();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < STOP_CYCLES) begin
      @(negedge clk_det);
      quiet = dut.u_input.out_room === 1'b0 ? quiet + 1 : 0;
      waited++;
      if (waited > STOP_TIMEOUT)
        fail($sformatf("stop: no stop %0d cycles after ext_ready fell (%s)", STOP_TIMEOUT, probe_text()));
    end
  endtask

  // Take one output pair while stopped, which lets exactly one pair in
  task automatic step_output();
    int taken;
    int waited;
    taken = takes;
    waited = 0;
    while (dut.u_input.real_ready !== 1'b1) begin
      @(negedge clk_det);
      waited++;
      if (waited > STOP_TIMEOUT)
        fail($sformatf("stop: pair %0d not ready to step (%s)", takes, probe_text()));
    end
    ext_release_cycle = cycle;
    ext_release = 1;
    while (takes == taken) begin
      @(negedge clk_det);
      waited++;
      if (waited > STOP_TIMEOUT)
        fail($sformatf("stop: pair %0d not taken after its output step (%s)", takes, probe_text()));
    end
    wait_stopped();
    if (takes != taken + 1)
      fail($sformatf("stop: one output step took %0d pairs", takes - taken));
  endtask

  // Stop the stream with the given pair next
  // A starved input stops it, except where the pairs are then released
  // against an exact cycle or stepped up to the push of the sector before's
  // last step. A starved stall inside a hold window runs whole laps of hold
  // steps, so there ext_ready falls a few pairs ahead instead, the output FIFO
  // fills with the sector before's outputs, and single output pairs step the
  // pipeline up to the pair.
  task automatic stop_at(input int pair, input bit press);
    if (ext_stop && pair - takes > STOP_LEAD)
      ext_stop = 1'b0;
    smp_limit = pair;
    if (!ext_stop)
      wait (takes >= pair - STOP_LEAD);
    if (!press) begin
      send_until(pair);
      return;
    end
    if (!ext_stop) begin
      ext_stop = 1'b1;
      wait_stopped();
    end
    if (takes > pair)
      fail($sformatf("stop: %0d pairs taken, past pair %0d", takes, pair));
    while (takes < pair)
      step_output();
    $display("[%0.1f ns] cycle %0d: stopped by ext_ready with %0d pairs taken", $realtime, cycle, takes);
  endtask

  // Send the rest of a sector, holding the input at each mid-sector write until it has landed
  task automatic finish_sector(input int sector);
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] > first_pair[sector] && write_pair[i] < first_pair[sector + 1] &&
          (i == 0 || write_pair[i - 1] != write_pair[i])) begin
        send_until(write_pair[i]);
        writes_at(write_pair[i], "");
      end
    send_until(first_pair[sector + 1]);
  endtask

  // Wait until the given pair waits at the head of the input buffer
  task automatic wait_head(input int pair);
    do
      @(negedge clk_det);
    while (!(takes == pair && dut.u_input.smp_head_valid_q === 1'b1));
  endtask

  task automatic wait_pad_end(input int count);
    wait (pad_runs_ended >= count);
    $display("[%0.1f ns] cycle %0d: pad run of sector %0d ended", $realtime, cycle, count - 1);
  endtask

  function automatic string probe_text();
    return $sformatf("head valid %b, room %b, a priori head %b, rebuild %b, pad run %b, %0d pairs taken",
                     dut.u_input.smp_head_valid_q, dut.u_input.out_room, dut.u_input.apr_head_valid_q,
                     dut.u_input.table_busy, dut.u_input.pad_run_q, takes);
  endfunction

  // Check what the probes show when a CTRL write is performed at a sector start
  task automatic check_ctrl_write();
    string where;
    bit waiting;
    bit alone;
    where = $sformatf("%s: CTRL write performed in cycle %0d", write_scenario, cycle);
    waiting = dut.u_input.smp_head_valid_q === 1'b1 && dut.u_input.head_first === 1'b1 &&
              takes == first_pair[write_sector];
    ctrl_write_cycle[write_sector] = cycle;

    if (write_scenario == "R22") begin
      if (!waiting)
        report_error($sformatf("R22 placement: %s, but sector %0d's first pair is not at the head (%s)", where,
                               write_sector, probe_text()));
      else if (early == 0 && dut.u_input.take_first !== 1'b1)
        report_error($sformatf("R22 placement: %s, but sector %0d's first pair is not taken in it", where,
                               write_sector));
      else if (early != 0 && dut.u_input.take_first !== 1'b0)
        report_error($sformatf("R22 placement: %s with +early, but sector %0d's first pair is taken in it",
                               where, write_sector));
      return;
    end

    alone = dut.u_input.apr_head_valid_q === 1'b0 && dut.u_input.out_room === 1'b1 &&
            dut.u_input.table_busy === 1'b0 && dut.u_input.pad_run_q === 1'b0;
    if (!waiting)
      report_error($sformatf("%s, but sector %0d's first pair does not wait in the input buffer (%s)", where,
                             write_sector, probe_text()));
    else if (dut.u_input.take_real !== 1'b0)
      report_error($sformatf("%s, in the cycle that takes sector %0d's first pair", where, write_sector));
    else if (write_scenario == "R21a" && dut.u_input.out_room !== 1'b0)
      report_error($sformatf("%s, but the output side has room, so ext_ready does not hold the pair", where));
    else if (write_scenario == "R21c" && !alone)
      report_error($sformatf("%s, but the pair does not wait for its a priori pair alone (%s)", where,
                             probe_text()));
    else if (write_scenario == "R21b" && dut.u_input.table_busy !== 1'b1)
      report_error($sformatf("%s, but the table rebuild ended in cycle %0d", where, busy_fall_cycle));
    else
      $display("[%0.1f ns] cycle %0d: %s while sector %0d's first pair waits (%s)", $realtime, cycle, where,
               write_sector, probe_text());
  endtask

  // Check the take of a sector's first pair
  task automatic check_take_first(input int sector);
    take_first_cycle[sector] = cycle;
    $display("[%0.1f ns] cycle %0d: sector %0d's first pair taken", $realtime, cycle, sector);

    // The model gives sectors 1 to 4 a full pad run before them and none before sector 5
    if (sector >= 1 && sector <= SECTOR_TAKE && pad_runs_ended != sector)
      report_error($sformatf("sector %0d taken after %0d pad runs ended, expected %0d", sector, pad_runs_ended,
                             sector));
    if (sector == SECTOR_TAKE + 1 && cycle != last_take_cycle + 1)
      report_error($sformatf("sector %0d taken in cycle %0d, not right after sector %0d's last pair (cycle %0d)",
                             sector, cycle, sector - 1, last_take_cycle));

    if (sector >= SECTOR_BACKPRESSURE && sector <= SECTOR_REBUILD && ctrl_write_cycle[sector] < 0)
      report_error($sformatf("%s: sector %0d's first pair taken before its CTRL write was performed",
                             sector_tag(sector), sector));
    if (sector == SECTOR_TAKE) begin
      int expected;
      expected = cycle - early;
      if (ctrl_write_cycle[sector] != expected)
        report_error($sformatf("R22 placement: sector %0d's first pair taken in cycle %0d, %s %0d, expected %0d",
                               sector, cycle, "CTRL write in cycle", ctrl_write_cycle[sector], expected));
      else
        $display("[%0.1f ns] cycle %0d: R22: CTRL write in cycle %0d, sector %0d's first pair taken in cycle %0d",
                 $realtime, cycle, ctrl_write_cycle[sector], sector, cycle);
    end
  endtask

  // Watch the probes, check the outputs and drive the streams, half a cycle from each clk_det edge
  always @(negedge clk_det) begin
    logic [15:0] word_now;
    bit ext_take;
    bit smp_take;
    bit apr_take;
    bit junk_allowed;

    if (rst_det_n) begin
      // record register strobes
      if (dut.u_regs.write === 1'b1) begin
        if (dut.u_regs.request_addr == ADDR_TABLE_COMMIT && dut.u_regs.request_wdata[0]) begin
          commit_cycle = cycle;
          $display("[%0.1f ns] cycle %0d: TABLE_COMMIT performed", $realtime, cycle);
        end
        if (dut.u_regs.request_addr == ADDR_CTRL && write_scenario != "")
          check_ctrl_write();
        write_running_last = dut.u_front.u_table.running_q === 1'b1;
        if (planned_cycle >= 0) begin
          if (cycle != planned_cycle)
            report_error($sformatf("placement: write to address %h performed in cycle %0d, planned for cycle %0d",
                                   dut.u_regs.request_addr, cycle, planned_cycle));
          planned_cycle = -1;
        end
      end

      // record the count events
      if (dut.u_regs.cw_end_event === 1'b1)
        cw_event_cycle = cycle;
      if (dut.u_regs.sector_end_event === 1'b1)
        sector_event_cycle = cycle;
      if (dut.u_regs.err_update === 1'b1)
        err_event_cycle = cycle;
      if (dut.u_back.last_out === 1'b1)
        last_out_cycle = cycle;

      // record the rebuild
      if (dut.u_input.table_busy === 1'b1 && !busy_last)
        busy_rise_cycle = cycle;
      if (dut.u_input.table_busy !== 1'b1 && busy_last) begin
        busy_fall_cycle = cycle;
        $display("[%0.1f ns] cycle %0d: table rebuild done after %0d cycles", $realtime, cycle,
                 cycle - busy_rise_cycle);
      end
      busy_last = dut.u_input.table_busy === 1'b1;
      if (dut.u_front.u_table.running_q === 1'b1 && !running_last)
        running_rise_cycle = cycle;
      running_last = dut.u_front.u_table.running_q === 1'b1;

      // record the planned take
      if (cycle == watch_cycle) begin
        watch_head = dut.u_input.smp_head_valid_q === 1'b1 && takes == watch_pair;
        watch_take = dut.u_input.take_real === 1'b1;
        watch_busy = dut.u_input.table_busy === 1'b1;
      end

      // check that the a priori pairs held at a cut are dropped
      if (drop_check) begin
        drop_check = 1'b0;
        if (dut.u_input.apr_head_valid_q !== 1'b0 || dut.u_input.apr_tail_valid_q !== 1'b0)
          report_error($sformatf("V2: %0d a priori pair(s) held when sector %0d's first pair was next, still held a cycle later",
                                 drop_held, junk_sector + 1));
        else
          $display("[%0.1f ns] cycle %0d: V2: the %0d a priori pair(s) held at the cut were dropped", $realtime, cycle,
                   drop_held);
      end
      if (junk_sector >= 0 && !drop_seen && takes == first_pair[junk_sector + 1] &&
          dut.u_input.smp_head_valid_q === 1'b1 && dut.u_input.head_first === 1'b1) begin
        drop_seen = 1'b1;
        drop_held = int'(dut.u_input.apr_head_valid_q === 1'b1) + int'(dut.u_input.apr_tail_valid_q === 1'b1);
        $display("[%0.1f ns] cycle %0d: sector %0d's first pair is next, %0d a priori pair(s) held, %0d junk taken",
                 $realtime, cycle, junk_sector + 1, drop_held, junk_taken);
        if (drop_held == 0)
          report_error("V2 layout: no a priori pair held when the cutting pair was next");
        else if (dut.u_input.take_real === 1'b1)
          report_error($sformatf("V2: sector %0d's first pair taken with an a priori pair held for the cut sector",
                                 junk_sector + 1));
        else
          drop_check = 1'b1;
      end

      // record takes and pad runs
      if (dut.u_input.take_first === 1'b1) begin
        if (test == "start")
          check_take_first(sector_of(takes));
        else
          record_take_first(sector_of(takes));
      end
      if (dut.u_input.take_real === 1'b1) begin
        takes++;
        last_take_cycle = cycle;
        pads_since_take = 0;
      end
      if (dut.u_input.take_hold === 1'b1)
        hold_steps++;
      if (dut.u_input.take_pad === 1'b1) begin
        pads_since_take++;
        pads_total++;
      end
      if (dut.u_input.pad_run_q !== 1'b1 && pad_run_last)
        pad_runs_ended++;
      pad_run_last = dut.u_input.pad_run_q === 1'b1;
    end

    // Check that an offered output pair stays until taken
    word_now = {ext_last, ext_first, ext_llr, ext_bit};
    if (ext_valid_last && !ext_taken_last && (ext_valid !== 1'b1 || word_now !== ext_word_last))
      report_error($sformatf("output pair %0d changed before it was taken: %s, then valid %b %s", out_taken,
                             pair_text(ext_word_last), ext_valid, pair_text(word_now)));

    // Take and compare output pairs
    ext_ready = !ext_hold && (!ext_stop || (ext_release > 0 && cycle >= ext_release_cycle));
    ext_take = rst_det_n && ext_valid === 1'b1 && ext_ready;
    if (ext_take && ext_stop && ext_release > 0)
      ext_release--;
    if (ext_take) begin
      if (out_taken >= in_count)
        report_error($sformatf("extra output pair %0d: %s", out_taken, pair_text(word_now)));
      else if (word_now !== out_words[out_taken][15:0])
        report_error($sformatf("%s: output pair %0d of sector %0d expected %s, got %s",
                               sector_tag(sector_of(out_taken)), out_taken, sector_of(out_taken),
                               pair_text(out_words[out_taken][15:0]), pair_text(word_now)));
      if (word_now[15])
        $display("[%0.1f ns] cycle %0d: sector %0d out, %0d of %0d pairs", $realtime, cycle,
                 sector_of(out_taken), out_taken + 1, in_count);
      out_taken++;
    end
    ext_valid_last = ext_valid === 1'b1;
    ext_taken_last = ext_take;
    ext_word_last = word_now;

    // Offer and take sample pairs, the gated one not before its cycle
    junk_allowed = junk_sector >= 0 && smp_next <= first_pair[junk_sector + 1];
    if (!smp_offering && smp_next < smp_limit && (smp_next != smp_gate_pair || cycle >= smp_gate_cycle)) begin
      smp_offering = 1'b1;
      smp_data = in_words[smp_next][15:0];
      smp_first = in_words[smp_next][28];
      smp_last = in_words[smp_next][29];
    end
    smp_valid = smp_offering;
    smp_take = smp_offering && smp_ready === 1'b1;
    if (smp_take) begin
      smp_next++;
      smp_offering = 1'b0;
    end

    // Open the gate on sector 4's first a priori pair from the request synchronizer
    // The request reaches the second flop at the next edge, so the write is performed in the next cycle, and an
    // a priori pair offered now becomes valid at the head for that same cycle.
    // With +early the gate opens one cycle later, in the write cycle.
    if (gate_armed && dut.u_regs.u_req_sync.stage1_q === 1'b1 && dut.u_regs.u_req_sync.stage2_q === 1'b0 &&
        dut.u_regs.ack_q === 1'b0 && dut.u_regs.request_we === 1'b1 && dut.u_regs.request_addr == ADDR_CTRL) begin
      gate_armed = 1'b0;
      gate_fired = 1'b1;
      gate_ticks = early;
      $display("[%0.1f ns] cycle %0d: request reaches clk_det, write due in cycle %0d", $realtime, cycle, cycle + 1);
    end else if (gate_fired && gate_ticks > 0)
      gate_ticks--;
    if (gate_fired && gate_ticks == 0)
      gate_open = 1'b1;

    // Open the cutting sector's a priori gate after whole epochs of pad steps
    // The model gives a sector the outputs it has after no pad steps when
    // the pad steps before it fill whole epochs of the traceback memory.
    if (apr_gate_sector >= 0 && !gate_open && takes == first_pair[apr_gate_sector] &&
        dut.u_input.smp_head_valid_q === 1'b1 && dut.u_input.table_busy === 1'b0 && out_taken >= apr_gate_outputs &&
        pads_since_take > 0 && pads_since_take % EPOCH_STEPS == 0) begin
      gate_open = 1'b1;
      $display("[%0.1f ns] cycle %0d: %0d pad steps, sector %0d's first a priori pair offered", $realtime, cycle,
               pads_since_take, apr_gate_sector);
    end

    // Offer and take a priori pairs, and run a cut sector's stream on with junk until the cutting pair is transferred
    if (apr_offering && junk_offering && !junk_allowed) begin
      apr_offering = 1'b0;
      junk_offering = 1'b0;
    end
    if (!apr_offering && junk_allowed && apr_ptr < apr_count && apr_list[apr_ptr] == first_pair[junk_sector + 1]) begin
      apr_offering = 1'b1;
      junk_offering = 1'b1;
      apr_llr = junk_taken[0] ? 12'b100001_011111 : 12'b011111_100001;
    end
    if (!apr_offering && apr_ptr < apr_count && apr_list[apr_ptr] < apr_limit &&
        (apr_list[apr_ptr] != gate_pair || gate_open)) begin
      apr_offering = 1'b1;
      apr_llr = in_words[apr_list[apr_ptr]][27:16];
    end
    apr_valid = apr_offering;
    apr_take = apr_offering && apr_ready === 1'b1;
    if (apr_take) begin
      if (junk_offering)
        junk_taken++;
      else
        apr_ptr++;
      apr_offering = 1'b0;
      junk_offering = 1'b0;
    end

    // Fail on a deadlock
    if (!rst_det_n || smp_take || apr_take || ext_take)
      last_transfer_cycle = cycle;
    if (cycle - last_transfer_cycle > PROGRESS_CYCLES)
      fail($sformatf("progress: no sample, a priori or output pair transferred for %0d cycles, %0d of %0d pairs in, %0d out (%s)%s",
                     PROGRESS_CYCLES, smp_next, end_pair, out_taken, probe_text(),
                     error_count > 0 ? {", after ", first_error} : ""));

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d clk_det cycles, %0d of %0d pairs in, %0d a priori, %0d out",
                     watchdog_cycles, smp_next, in_count, apr_ptr, out_taken));
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");
  end


  // Load the vectors of a case and split them into sectors as the model does
  task automatic load_vectors(input string name);
    string path;
    bit open_sector;
    logic [15:0] ctrl;
    bit swap;

    for (int i = 0; i < MAX_PAIRS; i++) begin
      in_words[i] = 32'hFFFF_FFFF;
      out_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_WRITES; i++)
      cfg_words[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < MAX_SECTORS; i++)
      reg_words[i] = '1;
    path = {cases_dir, "/", name};
    $display("loading %s.in.hex, .out.hex, .cfg.hex and .reg.hex", path);
    $readmemh({path, ".in.hex"}, in_words);
    $readmemh({path, ".out.hex"}, out_words);
    $readmemh({path, ".cfg.hex"}, cfg_words);
    $readmemh({path, ".reg.hex"}, reg_words);

    in_count = 0;
    while (in_count < MAX_PAIRS && in_words[in_count][31] === 1'b0)
      in_count++;
    cfg_count = 0;
    while (cfg_count < MAX_WRITES && cfg_words[cfg_count][63:42] === 22'h0)
      cfg_count++;
    for (int i = 0; i < cfg_count; i++) begin
      write_pair[i] = int'(cfg_words[i][41:22]);
      write_addr[i] = cfg_words[i][21:16];
      write_data[i] = cfg_words[i][15:0];
      write_placed[i] = 1'b0;
      write_served[i] = 1'b0;
    end
    for (int i = 0; i < in_count; i++)
      if (out_words[i][31:16] !== 16'h0000)
        fail($sformatf("layout: no output pair %0d in the vectors", i));

    // split at smp_first and after smp_last
    sector_count = 0;
    open_sector = 1'b0;
    for (int i = 0; i < in_count; i++) begin
      if (in_words[i][28] && open_sector) begin
        sector_cut[sector_count - 1] = 1'b1;
        open_sector = 1'b0;
      end
      if (!open_sector) begin
        if (sector_count == MAX_SECTORS)
          fail($sformatf("layout: more than %0d sectors", MAX_SECTORS));
        first_pair[sector_count] = i;
        sector_cut[sector_count] = 1'b0;
        sector_pad[sector_count] = 1'b0;
        sector_count++;
        open_sector = 1'b1;
      end
      if (in_words[i][29]) begin
        sector_pad[sector_count - 1] = in_words[i][30];
        open_sector = 1'b0;
      end
    end
    if (open_sector)
      fail("layout: the last sector has no last pair");
    first_pair[sector_count] = in_count;

    // Derive each sector's a priori use, table copy and waiting copy as the model applies the writes
    ctrl = 16'h0000;
    apr_count = 0;
    for (int s = 0; s < sector_count; s++) begin
      swap = 1'b0;
      sector_waiting[s] = 1'b0;
      for (int i = 0; i < cfg_count; i++) begin
        if (write_addr[i] == ADDR_CTRL && write_pair[i] <= first_pair[s])
          ctrl = write_data[i];
        if (write_addr[i] == ADDR_TABLE_COMMIT && write_data[i][0] && write_pair[i] <= first_pair[s] &&
            (s == 0 || write_pair[i] > first_pair[s - 1]))
          swap = 1'b1;
        if (write_addr[i] == ADDR_TABLE_COMMIT && write_data[i][0] && write_pair[i] > first_pair[s] &&
            write_pair[i] <= first_pair[s + 1])
          sector_waiting[s] = 1'b1;
      end
      sector_apr[s] = ctrl[0];
      sector_copy[s] = (s == 0 ? 1'b0 : sector_copy[s - 1]) ^ swap;
      for (int i = first_pair[s]; i < first_pair[s + 1]; i++)
        if (ctrl[0]) begin
          apr_list[apr_count] = i;
          apr_count++;
        end
    end
    $display("case %s: %0d pairs, %0d sectors, %0d writes, %0d a priori pairs", name, in_count, sector_count,
             cfg_count, apr_count);
  endtask

  function automatic int find_write(int pair, logic [5:0] addr);
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair && write_addr[i] == addr)
        return i;
    return -1;
  endfunction

  // Mark a write of the case that the bench places at an exact cycle
  task automatic place_write(input int pair, input logic [5:0] addr);
    int index;
    index = find_write(pair, addr);
    if (index < 0)
      fail($sformatf("layout: no write to address %h at pair %0d", addr, pair));
    write_placed[index] = 1'b1;
  endtask

  task automatic expect_layout(input int sector, input int pairs, input bit cut, input bit pad);
    if (first_pair[sector + 1] - first_pair[sector] != pairs || sector_cut[sector] != cut || sector_pad[sector] != pad)
      fail($sformatf("layout: sector %0d has %0d pairs, cut %b, pad run %b, expected %0d, %b, %b", sector,
                     first_pair[sector + 1] - first_pair[sector], sector_cut[sector], sector_pad[sector], pairs, cut,
                     pad));
  endtask

  // Record the take of a sector's first pair, and how a cutting pair waited
  task automatic record_take_first(input int sector);
    take_first_cycle[sector] = cycle;
    take_swap[sector] = dut.u_front.u_table.waiting_q === 1'b1;
    if (sector > 0 && sector_cut[sector - 1]) begin
      cut_pads[sector] = pads_since_take;
      cut_gap[sector] = cycle - last_take_cycle;
      $display("[%0.1f ns] cycle %0d: cutting sector %0d's first pair taken, %0d cycles after the last pair, %0d pad steps",
               $realtime, cycle, sector, cut_gap[sector], cut_pads[sector]);
    end else
      $display("[%0.1f ns] cycle %0d: sector %0d's first pair taken", $realtime, cycle, sector);
  endtask

  // Offer the pairs before a limit, serving the case's writes on the way
  // A sector after a full pad run is offered only once that run has ended,
  // because the model runs it whole. With press set the stream ends stopped
  // by ext_ready.
  task automatic play_to(input int pair, input bit press = 1'b0);
    int stop;
    int pad_sector;
    forever begin
      stop = pair;
      pad_sector = -1;
      for (int i = 0; i < cfg_count; i++)
        if (!write_placed[i] && !write_served[i] && write_pair[i] < stop)
          stop = write_pair[i];
      for (int s = 1; s < sector_count; s++)
        if (sector_pad[s - 1] && first_pair[s] >= smp_next && first_pair[s] <= stop && !pad_waited[s]) begin
          stop = first_pair[s];
          pad_sector = s;
        end
      stop_at(stop, press && stop == pair);
      if (pad_sector >= 0 && smp_limit == first_pair[pad_sector]) begin
        int ended;
        wait (takes == stop);
        ended = pad_runs_ended;
        wait (pad_runs_ended > ended);
        pad_waited[pad_sector] = 1'b1;
        $display("[%0.1f ns] cycle %0d: pad run of sector %0d ended", $realtime, cycle, pad_sector - 1);
      end
      writes_at(stop, "");
      if (stop == pair)
        break;
      if (pad_sector >= 0) begin
        smp_limit = stop + 1;
        wait (takes > stop);
      end
    end
  endtask

  task automatic wait_bridge_idle();
    do
      @(negedge clk_cfg);
    while (!(dut.u_bridge.request_q === 1'b0 && dut.u_bridge.ack_q === 1'b0 &&
             dut.u_bridge.acknowledge_sync === 1'b0 && dut.u_regs.ack_q === 1'b0));
  endtask

  // Write a register in a predicted clk_det cycle and gate a sample pair's take relative to it
  // The request rises at a clk_cfg falling edge PLAN_LEAD cycles ahead, the
  // bridge passes it on at the next rising edge, and the second clk_det edge
  // after that performs it. The probe checks the cycle. The two clocks drift
  // by 0.5 ps a clk_cfg cycle, so an edge that lies within 10 ps of a clk_det
  // edge is skipped rather than trusted to the rounding of the prediction.
  // With releases set the stream must be stopped by ext_ready with the gated
  // pair next. That many output pairs are then taken, one a cycle, from
  // RELEASE_LEAD cycles ahead of the take, and each lets one pair in.
  task automatic planned_write(input logic [5:0] addr, input logic [15:0] data, input int gate, input int take_offset,
                               input int limit, input int releases, output int due);
    real raise;
    real bridge;
    real margin;
    int edges;
    logic [15:0] rdata;
    wait_bridge_idle();
    do begin
      @(negedge clk_cfg);
      raise = $realtime + PLAN_LEAD * CFG_PERIOD_NS;
      bridge = raise + CFG_PERIOD_NS / 2.0;
      edges = int'($floor((bridge - det_rise_time) / det_period)) + 1;
      margin = det_rise_time + edges * det_period - bridge;
    end while (margin < 0.01 || det_period - margin < 0.01);
    due = cycle + edges + 1;
    planned_cycle = due;
    watch_pair = gate;
    watch_cycle = due + take_offset;
    watch_head = 1'b0;
    watch_take = 1'b0;
    watch_busy = 1'b0;
    if (releases > 0) begin
      if (!ext_stop || takes != gate)
        fail($sformatf("plan: pair %0d is not next in a stream stopped by ext_ready (%0d pairs taken)", gate, takes));
      smp_gate_pair = -1;
      ext_release_cycle = watch_cycle - RELEASE_LEAD;
      ext_release = releases;
      if (ext_release_cycle <= cycle + 1)
        fail($sformatf("plan: release cycle %0d too close to cycle %0d", ext_release_cycle, cycle));
    end else begin
      smp_gate_pair = gate;
      smp_gate_cycle = watch_cycle - 1;
      if (gate >= 0 && smp_gate_cycle <= cycle + 1)
        fail($sformatf("plan: gate cycle %0d too close to cycle %0d", smp_gate_cycle, cycle));
    end
    smp_limit = limit;
    $display("[%0.1f ns] cycle %0d: write %h to address %h planned for cycle %0d, pair %0d due to leave in cycle %0d",
             $realtime, cycle, data, addr, due, gate, watch_cycle);
    repeat (PLAN_LEAD - 1)
      @(negedge clk_cfg);
    cfg_access(1'b1, addr, data, rdata);
  endtask

  // Read a register and compare it
  task automatic expect_read(input logic [5:0] addr, input logic [15:0] expected, input string tag);
    logic [15:0] rdata;
    cfg_access(1'b0, addr, 16'h0000, rdata);
    if (rdata !== expected)
      report_error($sformatf("%s: address %h reads %h, expected %h", tag, addr, rdata, expected));
    else
      $display("[%0.1f ns] cycle %0d: %s: address %h reads %h", $realtime, cycle, tag, addr, rdata);
  endtask

  function automatic logic [15:0] status_value(bit busy, bit waiting, bit copy);
    return {11'd0, 1'b0, 1'b0, copy, waiting, busy};
  endfunction

  // Start a play at a sector after a full pad run, from reset
  // The writes that the model applies before that sector are replayed
  // without traffic, and a sector after a full pad run starts a new epoch,
  // as after reset, so its outputs are those of the whole case.
  task automatic start_section(input int sector);
    logic [15:0] rdata;
    int replayed;
    if (sector > 0 && !sector_pad[sector - 1])
      fail($sformatf("layout: sector %0d does not follow a full pad run", sector));
    replayed = 0;
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] <= first_pair[sector]) begin
        if (write_addr[i] != ADDR_CLEAR) begin
          cfg_access(1'b1, write_addr[i], write_data[i], rdata);
          replayed++;
        end
        write_served[i] = 1'b1;
      end
    do
      @(negedge clk_det);
    while (dut.u_input.table_busy !== 1'b0);
    $display("[%0.1f ns] cycle %0d: %0d writes replayed ahead of sector %0d", $realtime, cycle, replayed, sector);
    for (int s = 0; s <= sector; s++)
      pad_waited[s] = 1'b1;
    smp_next = first_pair[sector];
    smp_limit = first_pair[sector];
    takes = first_pair[sector];
    out_taken = first_pair[sector];
    apr_ptr = 0;
    while (apr_ptr < apr_count && apr_list[apr_ptr] < first_pair[sector])
      apr_ptr++;
    apr_limit = in_count;
  endtask

  // V4: commit in a known cycle against the take of a sector's first pair
  // A take offset of 0 or 1 lets the pair leave with the old set, and 2
  // makes it wait for the rebuild and leave with the new one.
  task automatic run_commit_edge(input int sector, input int take_offset);
    int due;
    string tag;
    tag = $sformatf("V4 sector %0d", sector);
    play_to(first_pair[sector]);
    planned_write(ADDR_TABLE_COMMIT, 16'h0001, first_pair[sector], take_offset, first_pair[sector] + 1, 0, due);
    if (take_offset < 2) begin
      wait (take_first_cycle[sector] >= 0);
      if (take_first_cycle[sector] != due + take_offset)
        report_error($sformatf("%s placement: commit in cycle %0d, first pair taken in cycle %0d, expected %0d", tag,
                               due, take_first_cycle[sector], due + take_offset));
      else
        $display("[%0.1f ns] cycle %0d: %s: commit in cycle %0d, first pair taken in cycle %0d", $realtime, cycle,
                 tag, due, take_first_cycle[sector]);
    end else begin
      if (!watch_head || watch_take || !watch_busy)
        report_error($sformatf("%s placement: in cycle %0d the first pair is %s at the head, taken %b, rebuild %b", tag,
                               watch_cycle, watch_head ? "" : "not", watch_take, watch_busy));
      else
        $display("[%0.1f ns] cycle %0d: %s: commit in cycle %0d, first pair at the head in cycle %0d waits for the rebuild",
                 $realtime, cycle, tag, due, watch_cycle);
      expect_read(ADDR_STATUS, status_value(1'b1, 1'b0, sector_copy[sector - 1]), {tag, " STATUS while waiting"});
      wait (take_first_cycle[sector] >= 0);
      if (take_first_cycle[sector] < busy_fall_cycle || busy_fall_cycle < due)
        report_error($sformatf("%s: first pair taken in cycle %0d, rebuild done in cycle %0d", tag,
                               take_first_cycle[sector], busy_fall_cycle));
    end
  endtask

  // V5: CLEAR performed a number of cycles after a count event (negative for before)
  // A sample pair's codeword or sector end is counted in the cycle after its
  // take, and the error energy four cycles after the take that pushes a
  // sector's last step into the output stage. A sector end takes the next
  // sector's first pair along, so that no pad step runs between them.
  task automatic run_clear(input string event_name, input int pair, input int delta, input logic [15:0] clear,
                           input int releases);
    int due;
    int seen;
    string tag;
    if (delta == 0)
      tag = $sformatf("V5 %s at pair %0d, CLEAR in the same cycle", event_name, pair);
    else if (delta < 0)
      tag = $sformatf("V5 %s at pair %0d, CLEAR %0d cycle before", event_name, pair, -delta);
    else
      tag = $sformatf("V5 %s at pair %0d, CLEAR %0d cycle after", event_name, pair, delta);
    if (event_name == "error energy") begin
      planned_write(ADDR_CLEAR, clear, pair, -delta - 4, pair + 1, releases, due);
      seen = err_event_cycle;
    end else begin
      planned_write(ADDR_CLEAR, clear, pair, -delta - 1, event_name == "sector end" ? pair + 2 : pair + 1, releases,
                    due);
      seen = event_name == "sector end" ? sector_event_cycle : cw_event_cycle;
    end
    if (seen != due - delta)
      report_error($sformatf("%s placement: CLEAR in cycle %0d, event in cycle %0d, expected %0d", tag, due, seen,
                             due - delta));
    else
      $display("[%0.1f ns] cycle %0d: %s: CLEAR in cycle %0d, event in cycle %0d", $realtime, cycle, tag, due, seen);
  endtask

  // Step single pairs until the next advance pushes the last step of the sector before
  // The steps run inside the running sector's hold window, so the stream
  // stays stopped by ext_ready with pairs waiting, and each output pair
  // taken lets one of them in.
  function automatic bit next_push_last();
    logic [11:0] entry;
    entry = dut.u_back.u_reorder.read_data;
    return dut.u_back.u_reorder.filled_q === 1'b1 && entry[8] === 1'b1 && entry[10] === 1'b1;
  endfunction

  task automatic step_to_last_push(input int sector);
    int limit;
    limit = takes + 300;
    if (!ext_stop)
      fail($sformatf("V5 layout: sector %0d's last step is stepped without a stop by ext_ready", sector));
    while (!next_push_last()) begin
      if (takes >= limit)
        fail($sformatf("V5 layout: sector %0d's last step never reaches the output stage", sector));
      smp_limit = takes + 2;
      step_output();
    end
    $display("[%0.1f ns] cycle %0d: sector %0d's last step leaves with the next advance, %0d pairs taken", $realtime,
             cycle, sector, takes);
  endtask

  // Play sectors 0 to 8 of start_edges: V4 at sectors 1, 2 and 4, V5 in sectors 5 to 8
  task automatic run_edges();
    logic [31:0] energy;
    for (int s = 0; s < 5; s++)
      expect_layout(s, 128, 1'b0, 1'b1);
    for (int s = 5; s < 8; s++)
      expect_layout(s, 512, 1'b0, 1'b0);
    expect_layout(8, 256, 1'b0, 1'b1);
    place_write(first_pair[1] + 1, ADDR_TABLE_COMMIT);
    place_write(first_pair[2] + 1, ADDR_TABLE_COMMIT);
    place_write(first_pair[4], ADDR_TABLE_COMMIT);
    for (int s = 5; s < 8; s++)
      if (reg_words[s][31:0] < 32'h0001_0000)
        fail($sformatf("layout: sector %0d's error energy %0d fits in 16 bits", s, reg_words[s][31:0]));
    end_pair = first_pair[9];
    apr_limit = in_count;

    // commits in the take cycle, one before it and two before it
    run_commit_edge(1, 0);
    play_to(first_pair[2]);
    expect_read(ADDR_STATUS, status_value(1'b0, sector_waiting[1], sector_copy[1]), "V4 sector 1 STATUS after");
    run_commit_edge(2, 1 + late);
    play_to(first_pair[3]);
    expect_read(ADDR_STATUS, status_value(1'b0, sector_waiting[2], sector_copy[2]), "V4 sector 2 STATUS after");
    run_commit_edge(4, 2);
    play_to(first_pair[5]);
    expect_read(ADDR_STATUS, status_value(1'b0, sector_waiting[4], sector_copy[4]), "V4 sector 4 STATUS after");

    // CLEAR one cycle before, in and one after each count event
    for (int s = 5; s < 8; s++) begin
      int delta;
      delta = s - 6;
      play_to(first_pair[s] + 255);
      wait (takes == first_pair[s] + 255);
      run_clear("codeword end", first_pair[s] + 255, delta, 16'h0001, 0);
      expect_read(ADDR_CW_COUNT_LO, delta < 0 ? 16'd1 : 16'd0, "V5 codeword end CW_COUNT_LO");
      expect_read(ADDR_CW_COUNT_HI, 16'd0, "V5 codeword end CW_COUNT_HI");

      // the next sector's first pair starts a hold window
      play_to(first_pair[s + 1] - 1, 1'b1);
      run_clear("sector end", first_pair[s + 1] - 1, delta, 16'h0003, 2);
      expect_read(ADDR_CW_COUNT_LO, delta < 0 ? 16'd1 : 16'd0, "V5 sector end CW_COUNT_LO");
      expect_read(ADDR_SEC_COUNT_LO, delta < 0 ? 16'd1 : 16'd0, "V5 sector end SEC_COUNT_LO");
      expect_read(ADDR_CW_COUNT_HI, 16'd0, "V5 sector end CW_COUNT_HI");
      expect_read(ADDR_SEC_COUNT_HI, 16'd0, "V5 sector end SEC_COUNT_HI");

      wait (takes == first_pair[s + 1] + 1);
      @(negedge clk_det);
      step_to_last_push(s);
      run_clear("error energy", takes, delta, 16'h0004, 1);
      energy = reg_words[s][31:0];
      if (delta < 0) begin
        expect_read(ADDR_ERR_LO, energy[15:0], "V5 error energy ERR_LO");
        expect_read(ADDR_ERR_HI, energy[31:16], "V5 error energy ERR_HI");
      end else begin
        // The HI half captured by the last ERR_LO read survives the clear
        if (delta == 0)
          expect_read(ADDR_ERR_HI, reg_words[s - 1][31:16], "V5 error energy ERR_HI captured before the clear");
        expect_read(ADDR_ERR_LO, 16'd0, "V5 error energy ERR_LO");
        expect_read(ADDR_ERR_HI, 16'd0, "V5 error energy ERR_HI");
      end
    end

    // counts of sector 8 alone, since the last clears
    play_to(first_pair[9]);
    energy = reg_words[8][31:0];
    expect_read(ADDR_CW_COUNT_LO, 16'(reg_words[8][63:32] - reg_words[7][63:32]), "V5 after sector 8 CW_COUNT_LO");
    expect_read(ADDR_SEC_COUNT_LO, 16'(reg_words[8][95:64] - reg_words[7][95:64]), "V5 after sector 8 SEC_COUNT_LO");
    expect_read(ADDR_ERR_LO, energy[15:0], "V5 after sector 8 ERR_LO");
    expect_read(ADDR_ERR_HI, energy[31:16], "V5 after sector 8 ERR_HI");
  endtask

  // Play one group of start_edges: a whole sector, a sector cut after 300
  // pairs and one cut in turn, whose commit the cutting sector takes
  task automatic run_cut_group(input int first_sector, input int kept, input bit apriori);
    int cutting;
    cutting = first_sector + 3;
    expect_layout(first_sector, 128, 1'b0, 1'b1);
    expect_layout(first_sector + 1, 300, 1'b1, 1'b0);
    expect_layout(first_sector + 2, kept, 1'b1, 1'b0);
    expect_layout(cutting, 128, 1'b0, 1'b1);
    if (find_write(first_pair[first_sector + 2] + 8, ADDR_TABLE_COMMIT) < 0 ||
        find_write(first_pair[first_sector + 2] + 8, ADDR_CW_LEN) < 0)
      fail($sformatf("layout: no commit and CW_LEN write at pair %0d", first_pair[first_sector + 2] + 8));
    if (sector_apr[cutting] != apriori)
      fail($sformatf("layout: sector %0d a priori use %b", cutting, sector_apr[cutting]));
    end_pair = first_pair[cutting + 1];
    if (apriori) begin
      apr_gate_sector = cutting;
      gate_pair = first_pair[cutting];
    end
    start_section(first_sector);
    play_to(end_pair);

    // the commit in the sector that is cut in turn
    $display("commit in cycle %0d, rebuild requested from cycle %0d, running from cycle %0d, done in cycle %0d",
             commit_cycle, busy_rise_cycle, running_rise_cycle, busy_fall_cycle);
    if (!(running_rise_cycle > busy_rise_cycle + 1))
      report_error($sformatf("layout: the rebuild of the commit in sector %0d did not wait for a copy", first_sector + 2));
    if (cut_pads[first_sector + 2] != 0 || cut_gap[first_sector + 2] != 1)
      report_error($sformatf("cut of sector %0d: the cutting pair waited %0d cycles", first_sector + 1,
                             cut_gap[first_sector + 2]));
    if (!apriori) begin
      if (cut_pads[cutting] != 0 || cut_gap[cutting] != 1)
        report_error($sformatf("cut without a wait: sector %0d's first pair taken %0d cycles after the last pair",
                               cutting, cut_gap[cutting]));
    end else if (cut_pads[cutting] == 0 || cut_pads[cutting] % EPOCH_STEPS != 0)
      report_error($sformatf("V1: sector %0d's first pair taken after %0d pad steps, expected whole epochs", cutting,
                             cut_pads[cutting]));
    else if (busy_fall_cycle <= take_first_cycle[cutting] - cut_gap[cutting])
      report_error($sformatf("V1 layout: the rebuild ended in cycle %0d, before the cutting pair came", busy_fall_cycle));
  endtask

  // Play sectors 17 and 18 of start_edges: the decoder runs the cut sector's a
  // priori stream on until the cutting pair is transferred, and offers the
  // cutting sector's pairs once the cut sector's last output has arrived
  task automatic run_cut_apriori();
    int cut;
    cut = 17;
    expect_layout(cut, 70, 1'b1, 1'b0);
    expect_layout(cut + 1, 128, 1'b0, 1'b1);
    if (!sector_apr[cut] || !sector_apr[cut + 1])
      fail("layout: sectors 17 and 18 must use a priori LLRs");
    end_pair = first_pair[cut + 2];
    junk_sector = cut;
    apr_gate_sector = cut + 1;
    apr_gate_outputs = first_pair[cut + 1];
    gate_pair = first_pair[cut + 1];
    start_section(cut);
    play_to(end_pair);
    if (cut_pads[cut + 1] == 0 || cut_pads[cut + 1] % EPOCH_STEPS != 0)
      report_error($sformatf("V2: sector %0d's first pair taken after %0d pad steps, expected whole epochs", cut + 1,
                             cut_pads[cut + 1]));
  endtask

  // Play the commit case with its first commit in the take cycle of sector 2
  // and its second while the rebuild that it restarts runs
  // The second commit is written once the rebuild has started, which can be
  // ahead of pair 2194. Nothing is written in between, so sector 3 gets the
  // same set.
  task automatic run_restart();
    int due;
    int second;
    int running_from;
    for (int s = 0; s < 5; s++)
      expect_layout(s, 1024, 1'b0, s == 4);
    place_write(2049, ADDR_TABLE_COMMIT);
    place_write(2194, ADDR_TABLE_COMMIT);
    end_pair = in_count;

    // pair 2047 ends sector 1, so pair 2048 follows it in the next cycle
    play_to(2047, 1'b1);
    planned_write(ADDR_TABLE_COMMIT, 16'h0001, 2047, -1, 2049, 2, due);
    wait (take_first_cycle[2] >= 0);
    if (take_first_cycle[2] != due)
      report_error($sformatf("restart placement: commit in cycle %0d, sector 2's first pair taken in cycle %0d", due,
                             take_first_cycle[2]));
    else
      $display("[%0.1f ns] cycle %0d: V4: commit in cycle %0d, the take cycle of sector 2's first pair", $realtime,
               cycle, due);

    // the second commit, once the rebuild runs
    // Sector 1 has left the output stage once the rebuild runs, so the input
    // can stall there without a hold step.
    play_to(2052);
    smp_limit = first_pair[3] - 256;
    ext_stop = 1'b0;
    wait (dut.u_front.u_table.running_q === 1'b1 || smp_next >= smp_limit);
    smp_limit = smp_next;
    @(negedge clk_det);
    if (dut.u_front.u_table.running_q !== 1'b1)
      fail("restart layout: the rebuild of the first commit did not start in sector 2");
    running_from = running_rise_cycle;
    $display("[%0.1f ns] cycle %0d: restart: rebuild running since cycle %0d, input held at pair %0d", $realtime,
             cycle, running_from, smp_next);
    planned_write(ADDR_TABLE_COMMIT, 16'h0001, -1, 0, smp_next, 0, second);
    if (!write_running_last)
      report_error($sformatf("restart: the commit of pair 2194 in cycle %0d found no rebuild running (last started in cycle %0d)",
                             second, running_from));
    else
      $display("[%0.1f ns] cycle %0d: restart: commit in cycle %0d while the rebuild started in cycle %0d runs",
               $realtime, cycle, second, running_from);
    wait (busy_fall_cycle > second);
    $display("[%0.1f ns] cycle %0d: restart: the rebuild runs on and ends in cycle %0d, %0d cycles after the commit",
             $realtime, cycle, busy_fall_cycle, busy_fall_cycle - second);
    if (busy_fall_cycle - second < 60)
      report_error($sformatf("restart: the rebuild ended %0d cycles after the second commit, so it did not restart",
                             busy_fall_cycle - second));
    play_to(end_pair);
    if (!take_swap[3])
      report_error("restart: sector 3's first pair took no rebuilt copy");
  endtask

  // Reset both domains together
  task automatic power_on_reset();
    rst_det_n = 1'b0;
    rst_cfg_n = 1'b0;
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
    $display("[%0.1f ns] resets released", $realtime);
  endtask

  // Hold sector 1's first pair by back-pressure and write CTRL while it waits
  // The output side cannot fill once the pad run has ended, because pad steps push nothing. So ext_ready falls
  // as soon as sector 0's last pair is taken, the pad run stalls with the output side full, and the pair arrives
  // during that stall. The write sets apr_en, so after the release the pair waits for its a priori pair until
  // the pad run has ended.
  task automatic run_backpressure();
    int sector;
    sector = SECTOR_BACKPRESSURE;
    wait (takes == first_pair[sector]);
    ext_hold = 1'b1;
    $display("[%0.1f ns] cycle %0d: sector %0d's last pair taken, ext_ready held low", $realtime, cycle, sector - 1);
    do
      @(negedge clk_det);
    while (dut.u_input.out_room !== 1'b0);
    $display("[%0.1f ns] cycle %0d: output side full", $realtime, cycle);
    send_until(first_pair[sector] + 1);
    wait_head(first_pair[sector]);
    $display("[%0.1f ns] cycle %0d: sector %0d's first pair waits in the input buffer", $realtime, cycle, sector);
    writes_at(first_pair[sector], sector_tag(sector));
    ext_hold = 1'b0;
    $display("[%0.1f ns] cycle %0d: ext_ready released", $realtime, cycle);
    wait_pad_end(sector);
    apr_limit = first_pair[sector + 1];
    finish_sector(sector);
  endtask

  // Hold sector 2's first pair for its a priori pair and write CTRL once the pad run has ended
  task automatic run_apriori();
    int sector;
    sector = SECTOR_APRIORI;
    send_until(first_pair[sector] + 1);
    wait_pad_end(sector);
    wait_head(first_pair[sector]);
    fork
      writes_at(first_pair[sector], sector_tag(sector));
      release_apr_after_write(sector);
    join
    finish_sector(sector);
  endtask

  // Release a sector's a priori pairs once its CTRL write is performed
  task automatic release_apr_after_write(input int sector);
    wait (ctrl_write_cycle[sector] >= 0);
    apr_limit = first_pair[sector + 1];
  endtask

  // Commit after the pad run, offer sector 3's first pair once the rebuild runs and write CTRL while it waits
  // The CTRL write follows the commit on the port at once, so it is performed about 30 clk_det cycles after the
  // commit, well inside the rebuild of 62.
  task automatic run_rebuild();
    int sector;
    sector = SECTOR_REBUILD;
    wait_pad_end(sector);
    fork
      writes_at(first_pair[sector], sector_tag(sector));
      begin
        wait (busy_last);
        smp_limit = first_pair[sector] + 1;
        $display("[%0.1f ns] cycle %0d: rebuild running, sector %0d's first pair offered", $realtime, cycle,
                 sector);
      end
      release_apr_after_write(sector);
    join
    finish_sector(sector);
    if (busy_rise_cycle >= 0 && busy_fall_cycle >= 0)
      $display("[%0.1f ns] commit in cycle %0d, rebuild from cycle %0d to %0d, CTRL in cycle %0d, take in cycle %0d",
               $realtime, commit_cycle, busy_rise_cycle, busy_fall_cycle, ctrl_write_cycle[sector],
               take_first_cycle[sector]);
  endtask

  // Hold sector 4's first pair for its a priori pair and let the CTRL write release it
  task automatic run_take();
    int sector;
    sector = SECTOR_TAKE;
    send_until(first_pair[sector] + 1);
    smp_limit = in_count;
    wait_pad_end(sector);
    wait_head(first_pair[sector]);
    gate_pair = first_pair[sector];
    gate_armed = 1'b1;
    apr_limit = in_count;
    writes_at(first_pair[sector] + 1, sector_tag(sector));
    if (!gate_open)
      report_error("R22 placement: the a priori gate never opened");
  endtask


  // Play each test in a process of its own
  // Every call of a task is compiled as a copy of its body, so one process
  // for all tests took the build a minute.
  initial begin
    wait (play_start);
    if (test == "start") begin
      load_case();
      end_pair = in_count;
      power_on_reset();
      send_until(first_pair[1]);
      run_backpressure();
      run_apriori();
      run_rebuild();
      run_take();
      play_done = 1'b1;
    end
  end

  initial begin
    wait (play_start);
    if (test == "edges") begin
      load_edges();
      run_edges();
      play_done = 1'b1;
    end
  end

  initial begin
    wait (play_start);
    if (test == "cut_ready" || test == "cut_rebuild") begin
      load_edges();
      if (test == "cut_ready")
        run_cut_group(9, 300, 1'b0);
      else
        run_cut_group(13, 32, 1'b1);
      play_done = 1'b1;
    end
  end

  initial begin
    wait (play_start);
    if (test == "cut_apriori") begin
      load_edges();
      run_cut_apriori();
      play_done = 1'b1;
    end
  end

  initial begin
    wait (play_start);
    if (test == "restart") begin
      load_vectors("commit");
      watchdog_cycles = 20 * in_count + 30000;
      power_on_reset();
      apr_limit = in_count;
      run_restart();
      play_done = 1'b1;
    end
  end

  task automatic load_edges();
    load_vectors("start_edges");
    if (sector_count != 19)
      fail($sformatf("layout: %0d sectors in start_edges, expected 19", sector_count));
    watchdog_cycles = 20 * in_count + 30000;
    power_on_reset();
  endtask

  initial begin
    int tail_start;

    error_count = 0;
    first_error = "";
    cycle = 0;
    smp_limit = 0;
    apr_limit = 0;
    ext_hold = 1'b0;
    ext_stop = 1'b0;
    ext_release = 0;
    ext_release_cycle = 0;
    gate_pair = -1;
    gate_open = 1'b0;
    gate_armed = 1'b0;
    gate_fired = 1'b0;
    gate_ticks = 0;
    smp_next = 0;
    smp_offering = 1'b0;
    apr_ptr = 0;
    apr_offering = 1'b0;
    out_taken = 0;
    ext_valid_last = 1'b0;
    ext_taken_last = 1'b0;
    ext_word_last = '0;
    takes = 0;
    pad_run_last = 1'b0;
    pad_runs_ended = 0;
    write_scenario = "";
    write_sector = 0;
    commit_cycle = -1;
    busy_rise_cycle = -1;
    busy_fall_cycle = -1;
    busy_last = 1'b0;
    last_take_cycle = -1;
    hold_steps = 0;
    for (int s = 0; s < MAX_SECTORS; s++) begin
      ctrl_write_cycle[s] = -1;
      take_first_cycle[s] = -1;
      cut_pads[s] = 0;
      cut_gap[s] = 0;
      take_swap[s] = 1'b0;
      pad_waited[s] = 1'b0;
    end
    play_start = 1'b0;
    play_done = 1'b0;
    det_rise_time = 0.0;
    det_period = 1.0;
    planned_cycle = -1;
    smp_gate_pair = -1;
    smp_gate_cycle = 0;
    watch_pair = -1;
    watch_cycle = -1;
    apr_gate_sector = -1;
    apr_gate_outputs = 0;
    junk_sector = -1;
    junk_offering = 1'b0;
    junk_taken = 0;
    drop_seen = 1'b0;
    drop_check = 1'b0;
    pads_since_take = 0;
    pads_total = 0;
    running_rise_cycle = -1;
    running_last = 1'b0;
    cw_event_cycle = -1;
    sector_event_cycle = -1;
    err_event_cycle = -1;
    last_out_cycle = -1;
    last_transfer_cycle = 0;
    end_pair = 0;
    watchdog_cycles = 20000;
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

    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (revision != "base" && revision != "eco")
      fail($sformatf("unknown revision %s", revision));
    ctrl_mask = revision == "eco" ? 16'h0003 : 16'h0001;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = revision == "eco" ? "tests/cases/eco" : "tests/cases";
    if (!$value$plusargs("early=%d", early))
      early = 0;
    if (early != 0 && early != 1)
      fail($sformatf("+early=%0d, expected 0 or 1", early));
    if (!$value$plusargs("late=%d", late))
      late = 0;
    if (late != 0 && late != 1)
      fail($sformatf("+late=%0d, expected 0 or 1", late));
    if (!$value$plusargs("test=%s", test))
      test = "start";
    #0;
    $display("test %s, revision %s, seed %0d, clk_cfg phase %0.3f ns, early %0d, late %0d", test, revision, seed,
             cfg_phase_ns, early, late);

    // play the sectors in the test's own process
    if (!(test inside {"start", "edges", "cut_ready", "cut_rebuild", "cut_apriori", "restart"}))
      fail($sformatf("unknown test %s", test));
    play_start = 1'b1;
    wait (play_done);

    // Wait for every output pair and watch the idle tail
    wait (out_taken == end_pair);
    tail_start = cycle;
    $display("[%0.1f ns] cycle %0d: all %0d output pairs checked", $realtime, cycle, out_taken);
    while (cycle < tail_start + TAIL_CYCLES) begin
      @(negedge clk_det);
      if (ext_valid === 1'b1)
        report_error($sformatf("output pair offered after the last expected one: %s",
                               pair_text({ext_last, ext_first, ext_llr, ext_bit})));
    end
    if (apr_ptr < apr_count && apr_list[apr_ptr] < end_pair)
      report_error($sformatf("a priori pair for pair %0d was never taken", apr_list[apr_ptr]));
    if (takes != end_pair)
      report_error($sformatf("%0d pairs taken into the pipeline, expected %0d", takes, end_pair));
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");

    case (test)
      "start":
        $display("summary: CTRL writes in cycles %0d %0d %0d %0d, first pairs in cycles %0d %0d %0d %0d, %0d holds",
                 ctrl_write_cycle[1], ctrl_write_cycle[2], ctrl_write_cycle[3], ctrl_write_cycle[4],
                 take_first_cycle[1], take_first_cycle[2], take_first_cycle[3], take_first_cycle[4], hold_steps);
      "edges":
        $display("summary: %0d pairs, first pairs of sectors 1, 2 and 4 taken in cycles %0d %0d %0d, %0d hold steps",
                 end_pair,
                 take_first_cycle[1], take_first_cycle[2], take_first_cycle[4], hold_steps);
      "restart":
        $display("summary: %0d pairs, sector 2 taken in cycle %0d, sector 3 in cycle %0d, %0d hold steps", end_pair,
                 take_first_cycle[2], take_first_cycle[3], hold_steps);
      default:
        $display("summary: up to pair %0d, %0d pads before sector %0d, %0d junk a priori pairs, %0d hold steps",
                 end_pair, cut_pads[sector_of(end_pair - 1)], sector_of(end_pair - 1), junk_taken, hold_steps);
    endcase
    if (error_count > 0)
      fail($sformatf("%s (%0d errors)", first_error, error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
