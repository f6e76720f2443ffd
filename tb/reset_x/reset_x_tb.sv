`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_PERIOD_PS = 943;
  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_LOW_PS = CORE_PERIOD_PS - CORE_HIGH_PS;
  localparam int UPD_PERIOD_PS = 1250;
  localparam int CORE_FIRST_RISE_PS = 236;
  localparam int UPD_FIRST_RISE_PS = 549;
  localparam int RESET_PS = 25461;
  localparam int EDGE_MARGIN_PS = 60;
  localparam int SAMPLE_DELAY_PS = 20;
  localparam int RUN_CYCLES = 400;
  localparam int SWEEP_CYCLES = 258;

  logic clk_core = 1'b0;
  logic clk_upd = 1'b0;
  logic rst_core_n;
  logic rst_upd_n;

  bit listing;
  bit checking;
  bit finishing;
  int samples;
  int unknowns;

  // clocks
  initial begin
    #(CORE_FIRST_RISE_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH_PS / 1000.0);
      clk_core = 1'b0;
      #(CORE_LOW_PS / 1000.0);
    end
  end

  initial begin
    #(UPD_FIRST_RISE_PS / 1000.0);
    forever begin
      clk_upd = 1'b1;
      #(UPD_PERIOD_PS / 2000.0);
      clk_upd = 1'b0;
      #(UPD_PERIOD_PS / 2000.0);
    end
  end

  function automatic int edge_distance(int time_ps);
    int core_phase;
    int upd_phase;
    int distance;
    core_phase = (time_ps - CORE_FIRST_RISE_PS + 2 * CORE_PERIOD_PS) % CORE_PERIOD_PS;
    upd_phase = (time_ps - UPD_FIRST_RISE_PS + UPD_PERIOD_PS) % (UPD_PERIOD_PS / 2);
    distance = core_phase < CORE_PERIOD_PS - core_phase ? core_phase : CORE_PERIOD_PS - core_phase;
    if (core_phase >= CORE_HIGH_PS && core_phase - CORE_HIGH_PS < distance) distance = core_phase - CORE_HIGH_PS;
    if (core_phase < CORE_HIGH_PS && CORE_HIGH_PS - core_phase < distance) distance = CORE_HIGH_PS - core_phase;
    if (upd_phase < distance) distance = upd_phase;
    if (UPD_PERIOD_PS / 2 - upd_phase < distance) distance = UPD_PERIOD_PS / 2 - upd_phase;
    return distance;
  endfunction

  function automatic int now_ps();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  // checks
  function automatic string bits(input logic [127:0] value, input int width);
    string text;
    text = $sformatf("%b", value);
    return $sformatf("%0d'b%s", width, text.substr(128 - width, 127));
  endfunction

  task automatic report_unknown(input string name, input logic [127:0] value, input int width);
    unknowns++;
    $display("RESET_X UNKNOWN %0d %s %s", now_ps(), name, bits(value, width));
  endtask

  task automatic control(input string name, input logic [127:0] value, input int width);
    if (listing) begin
      $display("RESET_X CHECK control %s", name);
    end else if (finishing) begin
      $display("RESET_X LAST %s %s", name, bits(value, width));
    end else if (^value === 1'bx) begin
      report_unknown(name, value, width);
    end
  endtask

  task automatic known(input string name, input logic [127:0] value, input int width);
    if (listing) begin
      $display("RESET_X CHECK known %s", name);
    end else if (finishing) begin
      $display("RESET_X LAST %s %s", name, bits(value, width));
    end else if (^value === 1'bx) begin
      report_unknown(name, value, width);
    end
  endtask

  task automatic qualified(input string name, input logic [127:0] value, input int width, input string valid_name, input logic valid);
    if (listing) begin
      $display("RESET_X CHECK data %s %s", name, valid_name);
    end else if (finishing) begin
      $display("RESET_X LAST %s %s", name, bits(value, width));
    end else if (valid === 1'b1 && ^value === 1'bx) begin
      report_unknown(name, value, width);
    end
  endtask

  task automatic unchecked(input string name, input logic [127:0] value, input int width);
    if (listing) begin
      $display("RESET_X CHECK none %s", name);
    end else if (finishing) begin
      $display("RESET_X LAST %s %s", name, bits(value, width));
    end
  endtask

`ifdef RESET_X_RTE_SLICE

  logic [3:0]  scan_out;
  logic [27:0] lk_rsp_leaf;
  logic        lk_rsp_err;
  logic        ctl_credit;
  logic        ctl_idle;
  logic        ctl_ready;
  logic        ctl_poison;

  // valids low, data unknown on purpose while its valid is low
  rte_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .scan_in       (4'bx),
    .scan_out      (scan_out),
    .lk_valid      (1'b0),
    .lk_row        (8'bx),
    .lk_bank       (2'bx),
    .lk_leaf       (2'bx),
    .lk_copy       (1'bx),
    .lk_rsp_leaf   (lk_rsp_leaf),
    .lk_rsp_err    (lk_rsp_err),
    .cmd_valid     (1'b0),
    .cmd_row       (8'bx),
    .cmd_bank_mask (4'bx),
    .cmd_leaf_mask (4'bx),
    .cmd_op        (1'bx),
    .cmd_plen      (6'bx),
    .cmd_static    (1'bx),
    .cmd_leaf      (28'bx),
    .cmd_copy      (1'bx),
    .ctl_credit    (ctl_credit),
    .ctl_idle      (ctl_idle),
    .ctl_ready     (ctl_ready),
    .ctl_poison    (ctl_poison)
  );

  task automatic sample();
    control("ctl_credit", ctl_credit, 1);
    control("ctl_idle", ctl_idle, 1);
    control("ctl_ready", ctl_ready, 1);
    control("ctl_poison", ctl_poison, 1);
    control("lk_rsp_err", lk_rsp_err, 1);
    known("lk_rsp_leaf", lk_rsp_leaf, 28);
    unchecked("scan_out", scan_out, 4);
  endtask

`elsif RESET_X_RTE_PLANNER

  logic [3:0]   scan_out;
  logic         upd_tready;
  logic         rsp_tvalid;
  logic [63:0]  rsp_tdata;
  logic         rsp_tlast;
  logic [3:0]   cmd_valid;
  logic [31:0]  cmd_row;
  logic [15:0]  cmd_bank_mask;
  logic [15:0]  cmd_leaf_mask;
  logic [3:0]   cmd_op;
  logic [23:0]  cmd_plen;
  logic [3:0]   cmd_static;
  logic [111:0] cmd_leaf;
  logic [3:0]   cmd_copy;
  logic         flip_req;
  logic [3:0]   slices_ready = 4'b0000;

  // the slices end their sweep 258 edges after the release
  initial begin
    wait (checking);
    repeat (SWEEP_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    slices_ready = 4'b1111;
  end

  rte_planner dut (
    .clk_core      (clk_core),
    .clk_upd       (clk_upd),
    .rst_core_n    (rst_core_n),
    .rst_upd_n     (rst_upd_n),
    .scan_en       (1'b0),
    .scan_in       (4'bx),
    .scan_out      (scan_out),
    .upd_tvalid    (1'b0),
    .upd_tready    (upd_tready),
    .upd_tdata     (64'bx),
    .upd_tlast     (1'bx),
    .rsp_tvalid    (rsp_tvalid),
    .rsp_tready    (1'b1),
    .rsp_tdata     (rsp_tdata),
    .rsp_tlast     (rsp_tlast),
    .cmd_valid     (cmd_valid),
    .cmd_row       (cmd_row),
    .cmd_bank_mask (cmd_bank_mask),
    .cmd_leaf_mask (cmd_leaf_mask),
    .cmd_op        (cmd_op),
    .cmd_plen      (cmd_plen),
    .cmd_static    (cmd_static),
    .cmd_leaf      (cmd_leaf),
    .cmd_copy      (cmd_copy),
    .ctl_credit    (4'b0000),
    .ctl_idle      (slices_ready),
    .ctl_ready     (slices_ready),
    .ctl_poison    (4'b0000),
    .flip_req      (flip_req),
    .flip_grant    (1'b0),
    .active_copy   (1'b0),
    .generation    (8'd0)
  );

  task automatic sample();
    control("upd_tready", upd_tready, 1);
    control("rsp_tvalid", rsp_tvalid, 1);
    control("cmd_valid", cmd_valid, 4);
    control("flip_req", flip_req, 1);
    qualified("rsp_tdata", rsp_tdata, 64, "rsp_tvalid", rsp_tvalid);
    qualified("rsp_tlast", rsp_tlast, 1, "rsp_tvalid", rsp_tvalid);
    for (int lane = 0; lane < 4; lane++) begin
      qualified($sformatf("cmd_row[%0d]", lane), cmd_row[8*lane +: 8], 8, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_bank_mask[%0d]", lane), cmd_bank_mask[4*lane +: 4], 4, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_leaf_mask[%0d]", lane), cmd_leaf_mask[4*lane +: 4], 4, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_op[%0d]", lane), cmd_op[lane], 1, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_plen[%0d]", lane), cmd_plen[6*lane +: 6], 6, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_static[%0d]", lane), cmd_static[lane], 1, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_leaf[%0d]", lane), cmd_leaf[28*lane +: 28], 28, "cmd_valid", cmd_valid[lane]);
      qualified($sformatf("cmd_copy[%0d]", lane), cmd_copy[lane], 1, "cmd_valid", cmd_valid[lane]);
    end
    unchecked("scan_out", scan_out, 4);
  endtask

`elsif RESET_X_RTE

  logic [21:0] scan_out;
  logic        lk_rsp_valid;
  logic [27:0] lk_rsp_leaf;
  logic [7:0]  lk_rsp_gen;
  logic [15:0] lk_rsp_tag;
  logic        lk_rsp_err;
  logic        flip_valid;
  logic [7:0]  flip_gen;
  logic        upd_tready;
  logic        rsp_tvalid;
  logic [63:0] rsp_tdata;
  logic        rsp_tlast;

  rte dut (
    .clk_core     (clk_core),
    .clk_upd      (clk_upd),
    .rst_core_n   (rst_core_n),
    .rst_upd_n    (rst_upd_n),
    .lk_req_valid (1'b0),
    .lk_req_block (8'bx),
    .lk_req_index (6'bx),
    .lk_req_tag   (16'bx),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_leaf  (lk_rsp_leaf),
    .lk_rsp_gen   (lk_rsp_gen),
    .lk_rsp_tag   (lk_rsp_tag),
    .lk_rsp_err   (lk_rsp_err),
    .flip_valid   (flip_valid),
    .flip_gen     (flip_gen),
    .upd_tvalid   (1'b0),
    .upd_tready   (upd_tready),
    .upd_tdata    (64'bx),
    .upd_tlast    (1'bx),
    .rsp_tvalid   (rsp_tvalid),
    .rsp_tready   (1'b1),
    .rsp_tdata    (rsp_tdata),
    .rsp_tlast    (rsp_tlast),
    .scan_en      (1'b0),
    .scan_in      (22'bx),
    .scan_out     (scan_out)
  );

  task automatic sample();
    control("lk_rsp_valid", lk_rsp_valid, 1);
    control("flip_valid", flip_valid, 1);
    control("upd_tready", upd_tready, 1);
    control("rsp_tvalid", rsp_tvalid, 1);
    qualified("lk_rsp_leaf", lk_rsp_leaf, 28, "lk_rsp_valid", lk_rsp_valid);
    qualified("lk_rsp_gen", lk_rsp_gen, 8, "lk_rsp_valid", lk_rsp_valid);
    qualified("lk_rsp_tag", lk_rsp_tag, 16, "lk_rsp_valid", lk_rsp_valid);
    qualified("lk_rsp_err", lk_rsp_err, 1, "lk_rsp_valid", lk_rsp_valid);
    qualified("flip_gen", flip_gen, 8, "flip_valid", flip_valid);
    qualified("rsp_tdata", rsp_tdata, 64, "rsp_tvalid", rsp_tvalid);
    qualified("rsp_tlast", rsp_tlast, 1, "rsp_tvalid", rsp_tvalid);
    unchecked("scan_out", scan_out, 22);
  endtask

`else

  initial begin
    $display("RESET_X ERROR no level selected");
    $finish;
  end

  task automatic sample();
  endtask

`endif

  // every edge of both clocks, after the flops have moved
  always @(clk_core) begin
    if (checking) begin
      #(SAMPLE_DELAY_PS / 1000.0);
      samples++;
      sample();
    end
  end

  always @(clk_upd) begin
    if (checking) begin
      #(SAMPLE_DELAY_PS / 1000.0);
      samples++;
      sample();
    end
  end

  // both resets from power-up for exactly the minimum length, released away from every clock edge
  initial begin
    listing = 1'b1;
    sample();
    listing = 1'b0;

    if (edge_distance(0) < EDGE_MARGIN_PS || edge_distance(RESET_PS) < EDGE_MARGIN_PS) begin
      $display("RESET_X ERROR reset edges %0d ps and %0d ps from a clock edge", edge_distance(0), edge_distance(RESET_PS));
    end

    // nonblocking, so that the synchronizers already wait for the falling edge
    rst_core_n <= 1'b0;
    rst_upd_n <= 1'b0;
    $display("RESET_X ASSERT %0d", now_ps());

    #(RESET_PS / 1000.0);
    samples++;
    sample();
    rst_core_n = 1'b1;
    rst_upd_n = 1'b1;
    checking = 1'b1;
    $display("RESET_X RELEASE %0d", now_ps());

    repeat (RUN_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_PS / 2000.0);
    checking = 1'b0;
    finishing = 1'b1;
    sample();
    $display("RESET_X END %0d samples %0d unknown %0d", now_ps(), samples, unknowns);
    $finish;
  end

endmodule
