`timescale 1ns/1ps

// The update reset clears the mid-packet flag (specification, "Resets", "Update reset alone").
// A packet is cut by an update reset, then, with no beat in between, a core reset follows. The
// cut packet was dealt with by the update reset, so after the core reset the update side may
// discard nothing: the next STATUS packet must be answered. A flag that the update reset left
// set would make the core reset discard that whole packet, and no response would come.
module rte_ingress_reset_tb;

  localparam real UPD_PERIOD_NS = 1.25;

  logic        clk_core = 1'b0;
  logic        clk_upd = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_upd_n = 1'b0;
  logic        lk_rsp_valid;
  logic [27:0] lk_rsp_leaf;
  logic [7:0]  lk_rsp_gen;
  logic [15:0] lk_rsp_tag;
  logic        lk_rsp_err;
  logic        flip_valid;
  logic [7:0]  flip_gen;
  logic        upd_tvalid = 1'b0;
  logic        upd_tready;
  logic [63:0] upd_tdata = '0;
  logic        upd_tlast = 1'b0;
  logic        rsp_tvalid;
  logic [63:0] rsp_tdata;
  logic        rsp_tlast;
  logic [21:0] scan_out;

  real core_period_ns;
  int  errors = 0;
  int  responses = 0;
  logic [63:0] last_response;

  rte dut (
    .clk_core     (clk_core),
    .clk_upd      (clk_upd),
    .rst_core_n   (rst_core_n),
    .rst_upd_n    (rst_upd_n),
    .lk_req_valid (1'b0),
    .lk_req_block (8'd0),
    .lk_req_index (6'd0),
    .lk_req_tag   (16'd0),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_leaf  (lk_rsp_leaf),
    .lk_rsp_gen   (lk_rsp_gen),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_err   (lk_rsp_err),
    .flip_valid   (flip_valid),
    .flip_gen     (flip_gen),
    .upd_tvalid   (upd_tvalid),
    .upd_tready   (upd_tready),
    .upd_tdata    (upd_tdata),
    .upd_tlast    (upd_tlast),
    .rsp_tvalid   (rsp_tvalid),
    .rsp_tready   (1'b1),
    .rsp_tdata    (rsp_tdata),
    .rsp_tlast    (rsp_tlast),
    .scan_en      (1'b0),
    .scan_in      (22'd0),
    .scan_out     (scan_out)
  );

  function automatic logic [63:0] header(logic [3:0] kind, logic [15:0] seq);
    return {kind, seq, 44'd0};
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  // first beat of each response packet
  logic response_first = 1'b1;
  always @(posedge clk_upd) begin
    if (rsp_tvalid) begin
      if (response_first) begin
        last_response <= rsp_tdata;
        responses <= responses + 1;
      end
      response_first <= rsp_tlast;
    end
    if (!rst_upd_n) begin
      response_first <= 1'b1;
    end
  end

  // one beat, taken at the first edge with tready high
  task automatic send_beat(logic [63:0] data, logic last);
    int waited = 0;
    @(negedge clk_upd);
    upd_tvalid = 1'b1;
    upd_tdata = data;
    upd_tlast = last;
    @(posedge clk_upd);
    while (!upd_tready) begin
      waited++;
      if (waited > 2000) begin
        fail("a beat waited 2,000 clk_upd cycles for upd_tready");
        break;
      end
      @(posedge clk_upd);
    end
    @(negedge clk_upd);
    upd_tvalid = 1'b0;
    upd_tlast = 1'b0;
  endtask

  task automatic wait_ready(string when);
    int waited = 0;
    while (!upd_tready) begin
      @(posedge clk_upd);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("upd_tready still low 4,000 clk_upd cycles %s", when));
        return;
      end
    end
  endtask

  // a STATUS packet, whose response must come with its sequence number
  task automatic status(logic [15:0] seq, string when);
    int sent_after = responses;
    int waited = 0;
    send_beat(header(4'd4, seq), 1'b1);
    while (responses == sent_after) begin
      @(posedge clk_upd);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no response to STATUS %0d %s within 1,000 clk_upd cycles", seq, when));
        return;
      end
    end
    if (last_response[63:60] != 4'd4 || last_response[59:44] != seq) begin
      fail($sformatf("STATUS %0d %s: response type %0d sequence %0d", seq, when,
                     last_response[63:60], last_response[59:44]));
    end else begin
      $display("STATUS %0d %s answered", seq, when);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    fork
      forever #(core_period_ns / 2.0) clk_core = !clk_core;
      forever #(UPD_PERIOD_NS / 2.0) clk_upd = !clk_upd;
    join_none

    // both resets from power-up
    #(40 * UPD_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_upd_n = 1'b1;
    wait_ready("after power-up");
    status(16'd1, "after power-up");

    // a RECORDS header without its tlast, then an update reset alone
    send_beat(header(4'd1, 16'd2), 1'b0);
    repeat (10) @(posedge clk_upd);
    rst_upd_n = 1'b0;
    #(30 * UPD_PERIOD_NS);
    rst_upd_n = 1'b1;
    wait_ready("after the update reset");

    // a core reset with no beat since the update reset
    rst_core_n = 1'b0;
    #(40 * core_period_ns);
    rst_core_n = 1'b1;
    wait_ready("after the core reset");
    status(16'd3, "after an update reset in mid-packet and a core reset");
    status(16'd4, "after that");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL watchdog: still running after 100 us");
    $finish;
  end

endmodule
