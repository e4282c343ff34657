// CTRL writes at sector starts
`timescale 1ns/1ps

module sector_start_tb;

  localparam int MAX_PAIRS = 1024;
  localparam int MAX_WRITES = 16;
  localparam int SECTORS = 6;
  localparam int SECTOR_PAIRS = 128;
  localparam int CFG_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int TAIL_CYCLES = 300;
  localparam int ERROR_LIMIT = 10;

  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_METRIC_SHIFT = 6'h03;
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
  int seed;
  int early;
  real cfg_phase_ns;
  logic [15:0] ctrl_mask;

  // Vectors
  logic [31:0] in_words [MAX_PAIRS];
  logic [31:0] out_words [MAX_PAIRS];
  logic [63:0] cfg_words [MAX_WRITES];
  int in_count;
  int cfg_count;
  int write_pair [MAX_WRITES];
  logic [5:0] write_addr [MAX_WRITES];
  logic [15:0] write_data [MAX_WRITES];
  int first_pair [SECTORS + 1];
  bit sector_apr [SECTORS];
  int apr_list [MAX_PAIRS];
  int apr_count;

  // Stream control from the main thread
  int smp_limit;
  int apr_limit;
  bit ext_hold;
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
  int ctrl_write_cycle [SECTORS];
  int take_first_cycle [SECTORS];
  int commit_cycle;
  int busy_rise_cycle;
  int busy_fall_cycle;
  bit busy_last;
  int last_take_cycle;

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
    case (sector)
      SECTOR_BACKPRESSURE: return "R21a";
      SECTOR_APRIORI: return "R21c";
      SECTOR_REBUILD: return "R21b";
      SECTOR_TAKE, SECTOR_TAKE + 1: return "R22";
      default: return $sformatf("sector %0d", sector);
    endcase
  endfunction

  function automatic int sector_of(int pair);
    for (int s = SECTORS - 1; s >= 0; s--)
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
        fail($sformatf("no cfg_ack for the access to address %h after %0d clk_cfg cycles", addr, CFG_TIMEOUT));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stuck high after the request for address %h fell", addr));
    end while (cfg_ack !== 1'b0);
  endtask

  // Perform every write due at one pair, then read each back
  task automatic writes_at(input int pair, input string scenario);
    logic [15:0] rdata;
    int sector;
    sector = sector_of(pair);
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair) begin
        write_scenario = (write_addr[i] == ADDR_CTRL) ? scenario : "";
        write_sector = sector;
        $display("[%0.1f ns] cycle %0d: write %h to address %h at pair %0d%s", $realtime, cycle, write_data[i],
                 write_addr[i], pair, scenario == "" ? "" : {" for ", scenario});
        cfg_access(1'b1, write_addr[i], write_data[i], rdata);
      end
    write_scenario = "";
    for (int i = 0; i < cfg_count; i++)
      if (write_pair[i] == pair) begin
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
    wait (smp_next >= pair);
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

    if (rst_det_n) begin
      // record register strobes
      if (dut.u_regs.write === 1'b1) begin
        if (dut.u_regs.request_addr == ADDR_TABLE_COMMIT && dut.u_regs.request_wdata[0]) begin
          commit_cycle = cycle;
          $display("[%0.1f ns] cycle %0d: TABLE_COMMIT performed", $realtime, cycle);
        end
        if (dut.u_regs.request_addr == ADDR_CTRL && write_scenario != "")
          check_ctrl_write();
      end

      // record the rebuild
      if (dut.u_input.table_busy === 1'b1 && !busy_last)
        busy_rise_cycle = cycle;
      if (dut.u_input.table_busy !== 1'b1 && busy_last) begin
        busy_fall_cycle = cycle;
        $display("[%0.1f ns] cycle %0d: table rebuild done after %0d cycles", $realtime, cycle,
                 cycle - busy_rise_cycle);
      end
      busy_last = dut.u_input.table_busy === 1'b1;

      // record takes and pad runs
      if (dut.u_input.take_first === 1'b1)
        check_take_first(sector_of(takes));
      if (dut.u_input.take_real === 1'b1) begin
        takes++;
        last_take_cycle = cycle;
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
    ext_ready = !ext_hold;
    ext_take = rst_det_n && ext_valid === 1'b1 && ext_ready;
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

    // Offer and take sample pairs
    if (!smp_offering && smp_next < smp_limit) begin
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

    // Offer and take a priori pairs
    if (!apr_offering && apr_ptr < apr_count && apr_list[apr_ptr] < apr_limit &&
        (apr_list[apr_ptr] != gate_pair || gate_open)) begin
      apr_offering = 1'b1;
      apr_llr = in_words[apr_list[apr_ptr]][27:16];
    end
    apr_valid = apr_offering;
    apr_take = apr_offering && apr_ready === 1'b1;
    if (apr_take) begin
      apr_ptr++;
      apr_offering = 1'b0;
    end

    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run longer than %0d clk_det cycles, %0d of %0d pairs in, %0d a priori, %0d out",
                     WATCHDOG_CYCLES, smp_next, in_count, apr_ptr, out_taken));
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");
  end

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

  initial begin
    int tail_start;

    error_count = 0;
    first_error = "";
    cycle = 0;
    smp_limit = 0;
    apr_limit = 0;
    ext_hold = 1'b0;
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
    for (int s = 0; s < SECTORS; s++) begin
      ctrl_write_cycle[s] = -1;
      take_first_cycle[s] = -1;
    end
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
    #0;
    $display("revision %s, seed %0d, clk_cfg phase %0.3f ns, early %0d", revision, seed, cfg_phase_ns, early);

    load_case();
    power_on_reset();

    // play the sectors
    send_until(first_pair[1]);
    run_backpressure();
    run_apriori();
    run_rebuild();
    run_take();

    // Wait for every output pair and watch the idle tail
    wait (out_taken == in_count);
    tail_start = cycle;
    $display("[%0.1f ns] cycle %0d: all %0d output pairs checked", $realtime, cycle, out_taken);
    while (cycle < tail_start + TAIL_CYCLES) begin
      @(negedge clk_det);
      if (ext_valid === 1'b1)
        report_error($sformatf("output pair offered after the last expected one: %s",
                               pair_text({ext_last, ext_first, ext_llr, ext_bit})));
    end
    if (apr_ptr != apr_count)
      report_error($sformatf("only %0d of %0d a priori pairs were taken", apr_ptr, apr_count));
    if (takes != in_count)
      report_error($sformatf("%0d pairs taken into the pipeline, expected %0d", takes, in_count));
    if (cfg_port_errors > 0 && error_count == 0)
      report_error("register port protocol error, see above");

    $display("summary: CTRL writes in cycles %0d %0d %0d %0d, first pairs taken in cycles %0d %0d %0d %0d",
             ctrl_write_cycle[1], ctrl_write_cycle[2], ctrl_write_cycle[3], ctrl_write_cycle[4],
             take_first_cycle[1], take_first_cycle[2], take_first_cycle[3], take_first_cycle[4]);
    if (error_count > 0)
      fail($sformatf("%s (%0d errors)", first_error, error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
