module rte (
  input  logic         clk_core,
  input  logic         clk_upd,
  input  logic         rst_core_n,
  input  logic         rst_upd_n,

  input  logic         lk_req_valid,
  input  logic [7:0]   lk_req_block,
  input  logic [5:0]   lk_req_index,
  input  logic [15:0]  lk_req_tag,
  output logic         lk_rsp_valid,
  output logic [27:0]  lk_rsp_leaf,
  output logic [7:0]   lk_rsp_gen,
  output logic [15:0]  lk_rsp_tag,
  output logic         lk_rsp_err,

  output logic         flip_valid,
  output logic [7:0]   flip_gen,

  input  logic         upd_tvalid,
  output logic         upd_tready,
  input  logic [63:0]  upd_tdata,
  input  logic         upd_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [63:0]  rsp_tdata,
  output logic         rsp_tlast,

  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  logic         core_rst_n;

  logic         active_copy;
  logic [7:0]   generation;
  logic         flip_req;
  logic         flip_grant;

  logic [3:0]   lk_valid;
  logic [31:0]  lk_row;
  logic [7:0]   lk_bank;
  logic [7:0]   lk_leaf;
  logic [3:0]   lk_copy;
  logic [111:0] slice_rsp_leaf;
  logic [3:0]   slice_rsp_err;

  logic [3:0]   cmd_valid;
  logic [31:0]  cmd_row;
  logic [15:0]  cmd_bank_mask;
  logic [15:0]  cmd_leaf_mask;
  logic [3:0]   cmd_op;
  logic [23:0]  cmd_plen;
  logic [3:0]   cmd_static;
  logic [111:0] cmd_leaf;
  logic [3:0]   cmd_copy;
  logic [3:0]   ctl_credit;
  logic [3:0]   ctl_idle;
  logic [3:0]   ctl_ready;
  logic [3:0]   ctl_poison;

  // core reset for the west strip
  rte_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (core_rst_n)
  );

  rte_flip u_flip (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .flip_req    (flip_req),
    .flip_grant  (flip_grant),
    .active_copy (active_copy),
    .generation  (generation),
    .flip_valid  (flip_valid),
    .flip_gen    (flip_gen)
  );

  rte_lookup u_lookup (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .lk_req_valid   (lk_req_valid),
    .lk_req_block   (lk_req_block),
    .lk_req_index   (lk_req_index),
    .lk_req_tag     (lk_req_tag),
    .active_copy    (active_copy),
    .generation     (generation),
    .lk_valid       (lk_valid),
    .lk_row         (lk_row),
    .lk_bank        (lk_bank),
    .lk_leaf        (lk_leaf),
    .lk_copy        (lk_copy),
    .slice_rsp_leaf (slice_rsp_leaf),
    .slice_rsp_err  (slice_rsp_err),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_leaf    (lk_rsp_leaf),
    .lk_rsp_gen     (lk_rsp_gen),
    .lk_rsp_tag     (lk_rsp_tag),
    .lk_rsp_err     (lk_rsp_err)
  );

  rte_planner u_planner (
    .clk_core      (clk_core),
    .clk_upd       (clk_upd),
    .rst_core_n    (rst_core_n),
    .rst_upd_n     (rst_upd_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .upd_tvalid    (upd_tvalid),
    .upd_tready    (upd_tready),
    .upd_tdata     (upd_tdata),
    .upd_tlast     (upd_tlast),
    .rsp_tvalid    (rsp_tvalid),
    .rsp_tready    (rsp_tready),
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
    .ctl_credit    (ctl_credit),
    .ctl_idle      (ctl_idle),
    .ctl_ready     (ctl_ready),
    .ctl_poison    (ctl_poison),
    .flip_req      (flip_req),
    .flip_grant    (flip_grant),
    .active_copy   (active_copy),
    .generation    (generation)
  );

  rte_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .lk_valid      (lk_valid[0]),
    .lk_row        (lk_row[7:0]),
    .lk_bank       (lk_bank[1:0]),
    .lk_leaf       (lk_leaf[1:0]),
    .lk_copy       (lk_copy[0]),
    .lk_rsp_leaf   (slice_rsp_leaf[27:0]),
    .lk_rsp_err    (slice_rsp_err[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_row       (cmd_row[7:0]),
    .cmd_bank_mask (cmd_bank_mask[3:0]),
    .cmd_leaf_mask (cmd_leaf_mask[3:0]),
    .cmd_op        (cmd_op[0]),
    .cmd_plen      (cmd_plen[5:0]),
    .cmd_static    (cmd_static[0]),
    .cmd_leaf      (cmd_leaf[27:0]),
    .cmd_copy      (cmd_copy[0]),
    .ctl_credit    (ctl_credit[0]),
    .ctl_idle      (ctl_idle[0]),
    .ctl_ready     (ctl_ready[0]),
    .ctl_poison    (ctl_poison[0])
  );

  rte_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .lk_valid      (lk_valid[1]),
    .lk_row        (lk_row[15:8]),
    .lk_bank       (lk_bank[3:2]),
    .lk_leaf       (lk_leaf[3:2]),
    .lk_copy       (lk_copy[1]),
    .lk_rsp_leaf   (slice_rsp_leaf[55:28]),
    .lk_rsp_err    (slice_rsp_err[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_row       (cmd_row[15:8]),
    .cmd_bank_mask (cmd_bank_mask[7:4]),
    .cmd_leaf_mask (cmd_leaf_mask[7:4]),
    .cmd_op        (cmd_op[1]),
    .cmd_plen      (cmd_plen[11:6]),
    .cmd_static    (cmd_static[1]),
    .cmd_leaf      (cmd_leaf[55:28]),
    .cmd_copy      (cmd_copy[1]),
    .ctl_credit    (ctl_credit[1]),
    .ctl_idle      (ctl_idle[1]),
    .ctl_ready     (ctl_ready[1]),
    .ctl_poison    (ctl_poison[1])
  );

  rte_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .lk_valid      (lk_valid[2]),
    .lk_row        (lk_row[23:16]),
    .lk_bank       (lk_bank[5:4]),
    .lk_leaf       (lk_leaf[5:4]),
    .lk_copy       (lk_copy[2]),
    .lk_rsp_leaf   (slice_rsp_leaf[83:56]),
    .lk_rsp_err    (slice_rsp_err[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_row       (cmd_row[23:16]),
    .cmd_bank_mask (cmd_bank_mask[11:8]),
    .cmd_leaf_mask (cmd_leaf_mask[11:8]),
    .cmd_op        (cmd_op[2]),
    .cmd_plen      (cmd_plen[17:12]),
    .cmd_static    (cmd_static[2]),
    .cmd_leaf      (cmd_leaf[83:56]),
    .cmd_copy      (cmd_copy[2]),
    .ctl_credit    (ctl_credit[2]),
    .ctl_idle      (ctl_idle[2]),
    .ctl_ready     (ctl_ready[2]),
    .ctl_poison    (ctl_poison[2])
  );

  rte_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .lk_valid      (lk_valid[3]),
    .lk_row        (lk_row[31:24]),
    .lk_bank       (lk_bank[7:6]),
    .lk_leaf       (lk_leaf[7:6]),
    .lk_copy       (lk_copy[3]),
    .lk_rsp_leaf   (slice_rsp_leaf[111:84]),
    .lk_rsp_err    (slice_rsp_err[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_row       (cmd_row[31:24]),
    .cmd_bank_mask (cmd_bank_mask[15:12]),
    .cmd_leaf_mask (cmd_leaf_mask[15:12]),
    .cmd_op        (cmd_op[3]),
    .cmd_plen      (cmd_plen[23:18]),
    .cmd_static    (cmd_static[3]),
    .cmd_leaf      (cmd_leaf[111:84]),
    .cmd_copy      (cmd_copy[3]),
    .ctl_credit    (ctl_credit[3]),
    .ctl_idle      (ctl_idle[3]),
    .ctl_ready     (ctl_ready[3]),
    .ctl_poison    (ctl_poison[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[21:20] = 2'b00;

endmodule
