module rte_planner (
  input  logic         clk_core,
  input  logic         clk_upd,
  input  logic         rst_core_n,
  input  logic         rst_upd_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         upd_tvalid,
  output logic         upd_tready,
  input  logic [63:0]  upd_tdata,
  input  logic         upd_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [63:0]  rsp_tdata,
  output logic         rsp_tlast,
  output logic [3:0]   cmd_valid,
  output logic [31:0]  cmd_row,
  output logic [15:0]  cmd_bank_mask,
  output logic [15:0]  cmd_leaf_mask,
  output logic [3:0]   cmd_op,
  output logic [23:0]  cmd_plen,
  output logic [3:0]   cmd_static,
  output logic [111:0] cmd_leaf,
  output logic [3:0]   cmd_copy,
  input  logic [3:0]   ctl_credit,
  input  logic [3:0]   ctl_idle,
  input  logic [3:0]   ctl_ready,
  input  logic [3:0]   ctl_poison,
  output logic         flip_req,
  input  logic         flip_grant,
  input  logic         active_copy,
  input  logic [7:0]   generation
);

  logic         core_reset_n;
  logic         upd_reset_n;
  logic [2:0]   core_reset_age;
  logic [2:0]   upd_reset_age;
  logic         core_clear;
  logic         upd_clear;
  logic         core_ready_source;
  logic         core_ready;
  logic         upd_running;
  logic         init_done;
  logic         ready;

  logic [3:0]   ctl_credit_q;
  logic [3:0]   ctl_idle_q;
  logic [3:0]   ctl_ready_q;
  logic [3:0]   ctl_poison_q;
  logic         flip_grant_q;
  logic         active_copy_q;
  logic [7:0]   generation_q;

  logic [4:0]   ingress_write_gray;
  logic [4:0]   ingress_read_gray;
  logic [3:0]   ingress_read_address;
  logic [64:0]  ingress_read_entry;
  logic [3:0]   response_write_gray;
  logic [3:0]   response_read_gray;
  logic [2:0]   response_read_address;
  logic [82:0]  response_read_entry;
  logic         response_read_reserved;

  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         take;

  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         record_push;
  logic [7:0]   record_index;
  logic         record_dropped;
  logic         credits_full;
  logic         commit_swap;
  logic [8:0]   commit_length;
  logic         replay_push;
  logic [52:0]  replay_record;
  logic         replay_skip;
  logic         replay_busy;
  logic         diverged;
  logic         packet_cut;
  logic [8:0]   pool_size;

  logic [1:0]   log_enable;
  logic         log_write;
  logic [7:0]   log_address;
  logic [63:0]  log_wdata;
  logic [63:0]  log_rdata0;
  logic [63:0]  log_rdata1;

  logic         response_ready;
  logic         response_request;
  logic [3:0]   response_type;
  logic [15:0]  response_seq;
  logic [3:0]   response_status;
  logic [8:0]   response_count;
  logic [2:0]   poison_events;
  logic [7:0]   cut_count;
  logic [7:0]   skipped_count;
  logic [7:0]   poisoned_count;
  logic [7:0]   dropped_count;

  assign scan_out = '0;

  // resets
  rte_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (core_reset_n)
  );

  rte_reset_sync u_reset_sync_upd (
    .clk       (clk_upd),
    .rst_in_n  (rst_upd_n),
    .scan_en   (scan_en),
    .rst_out_n (upd_reset_n)
  );

  // the resetting side clears its pointers on the fourth edge, once the other side has stopped
  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      core_reset_age <= '0;
    end else begin
      core_reset_age <= {core_reset_age[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_upd) begin
    if (upd_reset_n) begin
      upd_reset_age <= '0;
    end else begin
      upd_reset_age <= {upd_reset_age[1:0], 1'b1};
    end
  end

  assign core_clear = (!core_reset_n & core_reset_age[2]) | !upd_running;
  assign upd_clear = (!upd_reset_n & upd_reset_age[2]) | !core_ready;

  // core inputs
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ctl_credit_q <= '0;
      ctl_idle_q <= '0;
      ctl_ready_q <= '0;
      ctl_poison_q <= '0;
      flip_grant_q <= 1'b0;
    end else begin
      ctl_credit_q <= ctl_credit;
      ctl_idle_q <= ctl_idle;
      ctl_ready_q <= ctl_ready;
      ctl_poison_q <= ctl_poison;
      flip_grant_q <= flip_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    active_copy_q <= active_copy;
    generation_q <= generation;
  end

  // core ready
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
      ready <= 1'b0;
    end else begin
      init_done <= 1'b1;
      ready <= ready | (init_done & (&ctl_ready_q));
    end
  end

  // the reset term drops the crossing at once on a core reset. The gate cannot glitch, because ready
  // rises only after the release and both inputs fall on a reset.
  assign core_ready_source = ready & core_reset_n;

  rte_sync #(
    .WIDTH (1)
  ) u_sync_core_ready (
    .clk (clk_upd),
    .d   (core_ready_source),
    .q   (core_ready)
  );

  rte_sync #(
    .WIDTH (1)
  ) u_sync_upd_running (
    .clk (clk_core),
    .d   (upd_reset_n),
    .q   (upd_running)
  );

  // update side
  rte_planner_ingress u_ingress (
    .clk_upd        (clk_upd),
    .rst_n          (upd_reset_n),
    .scan_en        (scan_en),
    .clear_pointers (upd_clear),
    .core_ready     (core_ready),
    .upd_tvalid     (upd_tvalid),
    .upd_tready     (upd_tready),
    .upd_tdata      (upd_tdata),
    .upd_tlast      (upd_tlast),
    .write_gray     (ingress_write_gray),
    .read_gray      (ingress_read_gray),
    .read_address   (ingress_read_address),
    .read_entry     (ingress_read_entry)
  );

  rte_planner_egress u_egress (
    .clk_upd        (clk_upd),
    .rst_n          (upd_reset_n),
    .clear_pointers (upd_clear),
    .core_ready     (core_ready),
    .write_gray     (response_write_gray),
    .read_gray      (response_read_gray),
    .read_address   (response_read_address),
    .read_entry     (response_read_entry),
    .read_reserved  (response_read_reserved),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tlast      (rsp_tlast)
  );

  // core side
  rte_planner_fetch u_fetch (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .clear_pointers (core_clear),
    .upd_running    (upd_running),
    .write_gray     (ingress_write_gray),
    .read_gray      (ingress_read_gray),
    .read_address   (ingress_read_address),
    .read_entry     (ingress_read_entry),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .take           (take)
  );

  rte_planner_parser u_parser (
    .clk_core         (clk_core),
    .rst_n            (core_reset_n),
    .upd_running      (upd_running),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .take             (take),
    .queue_count      (queue_count),
    .record_push      (record_push),
    .record_index     (record_index),
    .record_dropped   (record_dropped),
    .credits_full     (credits_full),
    .slices_idle      (&ctl_idle_q),
    .flip_req         (flip_req),
    .flip_grant       (flip_grant_q),
    .commit_swap      (commit_swap),
    .commit_length    (commit_length),
    .replay_busy      (replay_busy),
    .diverged         (diverged),
    .response_ready   (response_ready),
    .response_request (response_request),
    .response_type    (response_type),
    .response_seq     (response_seq),
    .response_status  (response_status),
    .response_count   (response_count),
    .pool_size        (pool_size),
    .packet_cut       (packet_cut)
  );

  rte_planner_log u_log (
    .clk_core      (clk_core),
    .rst_n         (core_reset_n),
    .write         (record_push),
    .write_index   (record_index),
    .write_record  (beat_data[52:0]),
    .swap          (commit_swap),
    .swap_length   (commit_length),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .log_enable    (log_enable),
    .log_write     (log_write),
    .log_address   (log_address),
    .log_wdata     (log_wdata),
    .log_rdata0    (log_rdata0),
    .log_rdata1    (log_rdata1),
    .replay_push   (replay_push),
    .replay_record (replay_record),
    .replay_skip   (replay_skip),
    .replay_busy   (replay_busy),
    .diverged      (diverged)
  );

  rte_sram_256x64 u_log0 (
    .clk   (clk_core),
    .ce    (log_enable[0]),
    .we    (log_write),
    .addr  (log_address),
    .wdata (log_wdata),
    .rdata (log_rdata0)
  );

  rte_sram_256x64 u_log1 (
    .clk   (clk_core),
    .ce    (log_enable[1]),
    .we    (log_write),
    .addr  (log_address),
    .wdata (log_wdata),
    .rdata (log_rdata1)
  );

  // the parser is stopped for the whole replay, so the two sources never push together
  rte_planner_expander u_expander (
    .clk_core      (clk_core),
    .rst_n         (core_reset_n),
    .ready         (ready),
    .push          (record_push | replay_push),
    .record        (replay_push ? replay_record : beat_data[52:0]),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .active_copy   (active_copy_q),
    .ctl_credit    (ctl_credit_q),
    .credits_full  (credits_full),
    .cmd_valid     (cmd_valid),
    .cmd_row       (cmd_row),
    .cmd_bank_mask (cmd_bank_mask),
    .cmd_leaf_mask (cmd_leaf_mask),
    .cmd_op        (cmd_op),
    .cmd_plen      (cmd_plen),
    .cmd_static    (cmd_static),
    .cmd_leaf      (cmd_leaf),
    .cmd_copy      (cmd_copy)
  );

  // counters
  assign poison_events = 3'(ctl_poison_q[0]) + 3'(ctl_poison_q[1]) + 3'(ctl_poison_q[2]) + 3'(ctl_poison_q[3]);

  rte_planner_counter u_cut_counter (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .step  (packet_cut),
    .count (cut_count)
  );

  rte_planner_counter u_skipped_counter (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .step  (replay_skip),
    .count (skipped_count)
  );

  rte_planner_counter #(
    .STEP_WIDTH (3)
  ) u_poisoned_counter (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .step  (poison_events),
    .count (poisoned_count)
  );

  rte_planner_counter u_dropped_counter (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .step  (record_dropped),
    .count (dropped_count)
  );

  rte_planner_response u_response (
    .clk_core       (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_pointers (core_clear),
    .upd_running    (upd_running),
    .request        (response_request),
    .packet_type    (response_type),
    .packet_seq     (response_seq),
    .status         (response_status),
    .batch_count    (response_count),
    .generation     (generation_q),
    .cut_count      (cut_count),
    .skipped_count  (skipped_count),
    .poisoned_count (poisoned_count),
    .dropped_count  (dropped_count),
    .diverged       (diverged),
    .pool_size      (pool_size),
    .ready          (response_ready),
    .write_gray     (response_write_gray),
    .read_gray      (response_read_gray),
    .read_address   (response_read_address),
    .read_entry     (response_read_entry),
    .read_reserved  (response_read_reserved)
  );

endmodule
