// Configuration and status registers
module register_file (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic request,
  input  logic request_we,
  input  logic [5:0] request_addr,
  input  logic [15:0] request_wdata,
  output logic acknowledge,
  output logic [15:0] read_data,

  output logic ctrl_apr_en,
  output logic [7:1] cw_len,
  output logic [3:0][5:0] cfg_tap,
  output logic [1:0][5:0] cfg_pred,
  output logic [2:0] cfg_shift,
  output logic cfg_table_write,

  input  logic table_busy,
  input  logic table_waiting,
  input  logic active_copy,
  input  logic in_sector,
  input  logic pad_running,

  input  logic cw_end_event,
  input  logic sector_end_event,
  input  logic err_update,
  input  logic [31:0] err_value
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_CW_LEN = 6'h02;
  localparam logic [5:0] ADDR_METRIC_SHIFT = 6'h03;
  localparam logic [5:0] ADDR_TAP0 = 6'h04;
  localparam logic [5:0] ADDR_TAP1 = 6'h05;
  localparam logic [5:0] ADDR_TAP2 = 6'h06;
  localparam logic [5:0] ADDR_TAP3 = 6'h07;
  localparam logic [5:0] ADDR_PRED1 = 6'h08;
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

  localparam logic [15:0] BLOCK_ID = 16'h5356;

  logic request_sync;
  logic access;
  logic write;
  logic read;
  logic commit_write;
  logic clear_write;
  logic [15:0] read_value;

  logic ack_q;
  logic [15:0] rdata_q;
  logic apr_en_q;
  logic [6:0] cw_half_q;
  logic [2:0] shift_q;
  logic [3:0][5:0] tap_q;
  logic [1:0][5:0] pred_q;
  logic [2:0] committed_shift_q;
  logic [3:0][5:0] committed_tap_q;
  logic [1:0][5:0] committed_pred_q;
  logic table_write_q;
  logic [31:0] cw_count_q;
  logic [31:0] sector_count_q;
  logic [31:0] err_q;
  logic [15:0] cw_count_hi_q;
  logic [15:0] sector_count_hi_q;
  logic [15:0] err_hi_q;

  // Synchronize the request level (two-flop synchronizer crossing). The
  // handshake belongs to the register port, so a detector reset leaves it
  // alone and only delays the access.
  sync_2ff u_req_sync (
    .clk(clk),
    .rst(port_rst),
    .d(request),
    .q(request_sync)
  );

  // Perform one access per request. Qualified crossing: the address and
  // write data come from clk_cfg holding registers and are only used while
  // request_sync is high.
  assign access = request_sync & ~ack_q & ~rst;
  assign write = access & request_we;
  assign read = access & ~request_we;
  assign commit_write = write & (request_addr == ADDR_TABLE_COMMIT) & request_wdata[0];
  assign clear_write = write & (request_addr == ADDR_CLEAR);

  // raise and drop the acknowledge
  always_ff @(posedge clk) begin
    if (port_rst)
      ack_q <= 1'b0;
    else if (access)
      ack_q <= 1'b1;
    else if (~request_sync)
      ack_q <= 1'b0;
  end

  // write configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      apr_en_q <= 1'b0;
      cw_half_q <= 7'd64;
      shift_q <= 3'd2;
      tap_q <= {6'h30, 6'h30, 6'h10, 6'h10};
      pred_q <= '0;
    end else if (write) begin
      case (request_addr)
        ADDR_CTRL: apr_en_q <= request_wdata[0];
        ADDR_CW_LEN: cw_half_q <= request_wdata[7:1];
        ADDR_METRIC_SHIFT: shift_q <= request_wdata[2:0];
        ADDR_TAP0: tap_q[0] <= request_wdata[5:0];
        ADDR_TAP1: tap_q[1] <= request_wdata[5:0];
        ADDR_TAP2: tap_q[2] <= request_wdata[5:0];
        ADDR_TAP3: tap_q[3] <= request_wdata[5:0];
        ADDR_PRED1: pred_q[0] <= request_wdata[5:0];
        ADDR_PRED2: pred_q[1] <= request_wdata[5:0];
        default: ;
      endcase
    end
  end

  // commit the staged table settings
  always_ff @(posedge clk) begin
    if (rst) begin
      committed_shift_q <= 3'd2;
      committed_tap_q <= {6'h30, 6'h30, 6'h10, 6'h10};
      committed_pred_q <= '0;
    end else if (commit_write) begin
      committed_shift_q <= shift_q;
      committed_tap_q <= tap_q;
      committed_pred_q <= pred_q;
    end
  end

  // Pulse the table write one cycle late, so the committed values are
  // already in place when the front end sees it.
  always_ff @(posedge clk) begin
    if (rst)
      table_write_q <= 1'b0;
    else
      table_write_q <= commit_write;
  end

  // count codewords and sectors
  always_ff @(posedge clk) begin
    if (rst | (clear_write & request_wdata[0]))
      cw_count_q <= '0;
    else if (cw_end_event)
      cw_count_q <= cw_count_q + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | (clear_write & request_wdata[1]))
      sector_count_q <= '0;
    else if (sector_end_event)
      sector_count_q <= sector_count_q + 32'd1;
  end

  // hold the sector error energy
  always_ff @(posedge clk) begin
    if (rst | (clear_write & request_wdata[2]))
      err_q <= '0;
    else if (err_update)
      err_q <= err_value;
  end

  // capture upper halves on a low-half read
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_count_hi_q <= '0;
      sector_count_hi_q <= '0;
      err_hi_q <= '0;
    end else if (read) begin
      if (request_addr == ADDR_CW_COUNT_LO)
        cw_count_hi_q <= cw_count_q[31:16];
      if (request_addr == ADDR_SEC_COUNT_LO)
        sector_count_hi_q <= sector_count_q[31:16];
      if (request_addr == ADDR_ERR_LO)
        err_hi_q <= err_q[31:16];
    end
  end

  // select read data
  always_comb begin
    case (request_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {15'd0, apr_en_q};
      ADDR_CW_LEN: read_value = {8'd0, cw_half_q, 1'b0};
      ADDR_METRIC_SHIFT: read_value = {13'd0, shift_q};
      ADDR_TAP0: read_value = {10'd0, tap_q[0]};
      ADDR_TAP1: read_value = {10'd0, tap_q[1]};
      ADDR_TAP2: read_value = {10'd0, tap_q[2]};
      ADDR_TAP3: read_value = {10'd0, tap_q[3]};
      ADDR_PRED1: read_value = {10'd0, pred_q[0]};
      ADDR_PRED2: read_value = {10'd0, pred_q[1]};
      ADDR_STATUS: read_value = {11'd0, pad_running, in_sector, active_copy, table_waiting, table_busy};
      ADDR_CW_COUNT_LO: read_value = cw_count_q[15:0];
      ADDR_CW_COUNT_HI: read_value = cw_count_hi_q;
      ADDR_SEC_COUNT_LO: read_value = sector_count_q[15:0];
      ADDR_SEC_COUNT_HI: read_value = sector_count_hi_q;
      ADDR_ERR_LO: read_value = err_q[15:0];
      ADDR_ERR_HI: read_value = err_hi_q;
      default: read_value = '0;
    endcase
  end

  // Hold read data for clk_cfg. Qualified crossing: rdata_q only changes
  // while the acknowledge level is low. It has no reset, because a reset
  // that cleared it under a rising acknowledge would hand clk_cfg wrong
  // data, and every read loads it before the acknowledge rises.
  always_ff @(posedge clk) begin
    if (read)
      rdata_q <= read_value;
  end

  assign acknowledge = ack_q;
  assign read_data = rdata_q;
  assign ctrl_apr_en = apr_en_q;
  assign cw_len = cw_half_q;
  assign cfg_tap = committed_tap_q;
  assign cfg_pred = committed_pred_q;
  assign cfg_shift = committed_shift_q;
  assign cfg_table_write = table_write_q;

endmodule
