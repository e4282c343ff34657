// Register port protocol checker
`timescale 1ns/1ps

module sova_cfg_checker (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_det_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic        cfg_ack,
  input  logic [15:0] cfg_rdata,
  output int          error_count
);

  localparam int DET_RESET_ACK_EDGES = 6;

  int cfg_edges_in_reset;
  int cfg_edges_since_release;
  int det_edges_in_reset;
  logic ack_last;
  logic req_edge;
  logic write_edge;
  logic req_in_det_reset;
  logic [15:0] rdata_last;

  initial begin
    error_count = 0;
    cfg_edges_in_reset = 0;
    cfg_edges_since_release = 0;
    det_edges_in_reset = 0;
    ack_last = 1'b0;
    req_edge = 1'b0;
    write_edge = 1'b0;
    req_in_det_reset = 1'b0;
    rdata_last = '0;
  end

  task automatic report(input string text);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %t register port: %s", $realtime, text);
  endtask

  // Sample the inputs at the edge and count reset edges in both domains
  always @(posedge clk_cfg) begin
    req_edge <= cfg_req;
    write_edge <= cfg_we;
    if (!rst_cfg_n) begin
      cfg_edges_in_reset <= cfg_edges_in_reset + 1;
      cfg_edges_since_release <= 0;
    end else begin
      cfg_edges_in_reset <= 0;
      if (cfg_edges_since_release < 1000)
        cfg_edges_since_release <= cfg_edges_since_release + 1;
    end
    if (!rst_det_n) begin
      if (det_edges_in_reset < 1000)
        det_edges_in_reset <= det_edges_in_reset + 1;
    end else
      det_edges_in_reset <= 0;

    // Note a request first seen while the detector is in reset
    if (cfg_req && !req_edge)
      req_in_det_reset <= !rst_det_n;
    else if (rst_det_n)
      req_in_det_reset <= 1'b0;
  end

  // Check the outputs half a cycle after each edge, against the inputs seen at that edge
  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_edges_in_reset >= 3 && (cfg_ack !== 1'b0 || cfg_rdata !== 16'h0000))
        report($sformatf("cfg_ack %b cfg_rdata %h still set %0d clk_cfg cycles into rst_cfg_n",
                         cfg_ack, cfg_rdata, cfg_edges_in_reset));
    end else if (cfg_edges_since_release >= 3) begin
      if ($isunknown(cfg_ack) || $isunknown(cfg_rdata))
        report($sformatf("unknown output after reset: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));

      // Acknowledge rises only for a request, and not for an access performed in a detector reset
      // An access performed before rst_det_n fell is acknowledged within about three clk_cfg edges.
      if (cfg_ack === 1'b1 && ack_last === 1'b0) begin
        if (req_edge !== 1'b1)
          report("cfg_ack rose without cfg_req");
        if (!rst_det_n && req_in_det_reset)
          report("cfg_ack rose during a detector reset for a request raised in it");
        if (!rst_det_n && det_edges_in_reset >= DET_RESET_ACK_EDGES)
          report($sformatf("cfg_ack rose %0d clk_cfg edges into a detector reset", det_edges_in_reset));
        if (write_edge === 1'b1 && cfg_rdata !== 16'h0000)
          report($sformatf("cfg_rdata %h with the acknowledge of a write, expected 0000", cfg_rdata));
      end

      // Acknowledge stays high until the request falls
      if (cfg_ack === 1'b0 && ack_last === 1'b1 && req_edge === 1'b1)
        report("cfg_ack fell while cfg_req was still high");

      // Read data holds while no request is pending and while acknowledged
      if (cfg_rdata !== rdata_last && cfg_edges_since_release >= 4) begin
        if (req_edge !== 1'b1)
          report($sformatf("cfg_rdata changed from %h to %h with no request", rdata_last, cfg_rdata));
        else if (ack_last === 1'b1 && cfg_ack === 1'b1)
          report($sformatf("cfg_rdata changed from %h to %h while acknowledged", rdata_last, cfg_rdata));
      end
    end
    ack_last <= cfg_ack;
    rdata_last <= cfg_rdata;
  end

endmodule
