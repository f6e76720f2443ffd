module rte_planner_log
  import rte_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  write_index,
  input  logic [52:0] write_record,
  input  logic        swap,
  input  logic [8:0]  swap_length,
  input  logic [2:0]  queue_count,
  input  logic        queue_pop,
  output logic [1:0]  log_enable,
  output logic        log_write,
  output logic [7:0]  log_address,
  output logic [63:0] log_wdata,
  input  logic [63:0] log_rdata0,
  input  logic [63:0] log_rdata1,
  output logic        replay_push,
  output logic [52:0] replay_record,
  output logic        replay_skip,
  output logic        replay_busy,
  output logic        diverged
);

  localparam int unsigned QUEUE_DEPTH = 4;

  logic        open_log;
  logic [8:0]  remaining;
  logic [7:0]  replay_address;
  logic        issue;
  logic        read_pending;
  logic        data_pending;
  logic        capture_valid;
  logic [59:0] capture;
  logic [2:0]  in_flight;
  logic [6:0]  syndrome;
  logic        uncorrectable;

  // replay issue, limited to the free entries of the record queue
  assign in_flight = 3'(read_pending) + 3'(data_pending) + 3'(capture_valid);
  assign issue = remaining != 9'd0 && in_flight + queue_count < 3'(QUEUE_DEPTH) + 3'(queue_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      open_log <= 1'b0;
      remaining <= '0;
    end else if (swap) begin
      open_log <= !open_log;
      remaining <= swap_length;
    end else if (issue) begin
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (swap) begin
      replay_address <= '0;
    end else if (issue) begin
      replay_address <= replay_address + 8'd1;
    end
  end

  // macro inputs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      log_enable <= '0;
    end else begin
      log_enable[0] <= open_log ? issue : write;
      log_enable[1] <= open_log ? write : issue;
    end
  end

  always_ff @(posedge clk_core) begin
    log_write <= write;
    log_address <= write ? write_index : replay_address;
  end

  always_ff @(posedge clk_core) begin
    if (write) begin
      log_wdata <= {4'd0, log_check(write_record), write_record};
    end
  end

  // read pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      data_pending <= read_pending;
      capture_valid <= data_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (data_pending) begin
      capture <= open_log ? log_rdata0[59:0] : log_rdata1[59:0];
    end
  end

  // correction
  assign syndrome = log_syndrome(capture);
  assign uncorrectable = log_uncorrectable(syndrome);
  assign replay_record = log_correct(capture[52:0], syndrome);
  assign replay_push = capture_valid & !uncorrectable;
  assign replay_skip = capture_valid & uncorrectable;
  assign replay_busy = remaining != 9'd0 || read_pending || data_pending || capture_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      diverged <= 1'b0;
    end else if (replay_skip) begin
      diverged <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && write) begin
      assert (!issue);
    end
  end

endmodule
