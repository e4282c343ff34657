// Register port bridge, clk_cfg side
module register_bridge (
  input  logic clk,
  input  logic rst,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [5:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic cfg_ack,

  output logic request,
  output logic request_we,
  output logic [5:0] request_addr,
  output logic [15:0] request_wdata,
  input  logic acknowledge,
  input  logic [15:0] read_data
);

  logic acknowledge_sync;
  logic start;
  logic done;
  logic finish;

  logic request_q;
  logic ack_q;
  logic we_q;
  logic [5:0] addr_q;
  logic [15:0] wdata_q;
  logic [15:0] rdata_q;

  // synchronize the acknowledge level (two-flop synchronizer crossing)
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // decode handshake steps
  assign start = cfg_req & ~request_q & ~ack_q & ~acknowledge_sync;
  assign done = request_q & ~ack_q & acknowledge_sync;
  assign finish = ack_q & ~cfg_req;

  // drive request and acknowledge levels
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start)
        request_q <= 1'b1;
      else if (finish)
        request_q <= 1'b0;
      if (done)
        ack_q <= 1'b1;
      else if (finish)
        ack_q <= 1'b0;
    end
  end

  // Hold the access for clk_det. Qualified crossing: these stay stable while
  // the request level is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else if (start) begin
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // Capture read data from clk_det. Qualified crossing: read_data is stable
  // while the synchronized acknowledge is high.
  always_ff @(posedge clk) begin
    if (rst)
      rdata_q <= '0;
    else if (start)
      rdata_q <= '0;
    else if (done & ~we_q)
      rdata_q <= read_data;
  end

  assign request = request_q;
  assign request_we = we_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;
  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

endmodule
