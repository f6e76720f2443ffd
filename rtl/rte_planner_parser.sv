module rte_planner_parser
  import rte_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        upd_running,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        take,
  input  logic [2:0]  queue_count,
  output logic        record_push,
  output logic [7:0]  record_index,
  output logic        record_dropped,
  input  logic        credits_full,
  input  logic        slices_idle,
  output logic        flip_req,
  input  logic        flip_grant,
  output logic        commit_swap,
  output logic [8:0]  commit_length,
  input  logic        replay_busy,
  input  logic        diverged,
  input  logic        response_ready,
  output logic        response_request,
  output logic [3:0]  response_type,
  output logic [15:0] response_seq,
  output logic [3:0]  response_status,
  output logic [8:0]  response_count,
  output logic [8:0]  pool_size,
  output logic        packet_cut
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_RECORDS,
    STATE_SKIP,
    STATE_FINISH,
    STATE_DRAIN,
    STATE_GRANT,
    STATE_COMMIT_RESPONSE,
    STATE_REPLAY
  } state_t;

  function automatic logic pool_in_range(input logic [8:0] value);
    return value != 9'd0 && value <= 9'd256;
  endfunction

  state_t      state;
  logic [3:0]  packet_type;
  logic [15:0] packet_seq;
  logic [8:0]  packet_pool;
  logic        type_error;
  logic        length_error;
  logic        config_error;
  logic        overflow_seen;
  logic        malformed_seen;
  logic        cancelled;
  logic [8:0]  batch_count;
  logic [8:0]  committed_count;
  logic [8:0]  pool;

  logic [3:0]  header_type;
  logic        header_known;
  logic [2:0]  record_span;
  logic [5:0]  record_base;
  logic [5:0]  record_plen;
  logic [5:0]  span_mask;
  logic        malformed;
  logic        batch_full;
  logic        record_take;
  logic        header_take;
  logic        pool_write;
  logic [8:0]  pool_value;
  logic        commit_go;
  logic        finish_wait;
  logic        drop_response;
  logic        drained;

  // header fields
  assign header_type = beat_data[63:60];
  assign header_known = header_type >= TYPE_RECORDS && header_type <= TYPE_STATUS;

  // record checks
  assign record_span = beat_data[REC_SPAN_LSB +: 3];
  assign record_base = beat_data[REC_BASE_LSB +: 6];
  assign record_plen = beat_data[REC_PLEN_LSB +: 6];
  assign span_mask = ~(6'h3F << record_span);
  assign malformed = record_span == 3'd7 || (record_base & span_mask) != 6'd0 || record_plen > 6'd32;
  assign batch_full = batch_count[8];

  // beat acceptance
  always_comb begin
    take = 1'b0;
    if (beat_valid && upd_running) begin
      case (state)
        STATE_HEADER: take = 1'b1;
        STATE_SKIP: take = 1'b1;
        STATE_RECORDS: take = queue_count != 3'd4;
        default: take = 1'b0;
      endcase
    end
  end

  assign header_take = take && state == STATE_HEADER;
  assign record_take = take && state == STATE_RECORDS;
  assign record_push = record_take && !malformed && !batch_full;
  assign record_dropped = record_take && (malformed || batch_full);
  assign record_index = batch_count[7:0];

  // pool size
  assign pool_value = state == STATE_HEADER ? beat_data[8:0] : packet_pool;
  assign pool_write = take && beat_last && pool_in_range(pool_value)
                      && (state == STATE_HEADER ? header_type == TYPE_CONFIG : packet_type == TYPE_CONFIG);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pool <= 9'd256;
    end else if (pool_write) begin
      pool <= pool_value;
    end
  end

  assign pool_size = pool;

  // packet header
  always_ff @(posedge clk_core) begin
    if (header_take) begin
      packet_type <= header_type;
      packet_seq <= beat_data[59:44];
      packet_pool <= beat_data[8:0];
      type_error <= !header_known;
      length_error <= header_type == TYPE_RECORDS ? beat_last : header_known && !beat_last;
      config_error <= header_type == TYPE_CONFIG && !pool_in_range(beat_data[8:0]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (header_take) begin
      overflow_seen <= 1'b0;
      malformed_seen <= 1'b0;
    end else if (record_take) begin
      if (malformed) begin
        malformed_seen <= 1'b1;
      end else if (batch_full) begin
        overflow_seen <= 1'b1;
      end
    end
  end

  // packet end
  assign commit_go = packet_type == TYPE_COMMIT && !diverged;
  assign finish_wait = packet_type == TYPE_RECORDS && queue_count != 3'd0;
  assign drop_response = cancelled || !upd_running;
  assign drained = queue_count == 3'd0 && credits_full && slices_idle;
  assign packet_cut = !upd_running && (state == STATE_RECORDS || state == STATE_SKIP);

  always_comb begin
    response_request = 1'b0;
    if (response_ready && !drop_response) begin
      if (state == STATE_FINISH) begin
        response_request = !commit_go && !finish_wait;
      end else if (state == STATE_COMMIT_RESPONSE) begin
        response_request = 1'b1;
      end
    end
  end

  always_comb begin
    if (type_error) begin
      response_status = STATUS_TYPE;
    end else if (length_error) begin
      response_status = STATUS_LENGTH;
    end else if (state == STATE_FINISH && packet_type == TYPE_COMMIT && diverged) begin
      response_status = STATUS_DIVERGED;
    end else if (overflow_seen) begin
      response_status = STATUS_OVERFLOW;
    end else if (malformed_seen) begin
      response_status = STATUS_RECORD;
    end else if (config_error) begin
      response_status = STATUS_CONFIG;
    end else begin
      response_status = STATUS_OK;
    end
  end

  assign response_type = packet_type;
  assign response_seq = packet_seq;
  assign response_count = state == STATE_COMMIT_RESPONSE ? committed_count : batch_count;

  // commit
  assign commit_swap = state == STATE_GRANT && flip_grant;
  assign commit_length = batch_count;

  always_ff @(posedge clk_core) begin
    if (commit_swap) begin
      committed_count <= batch_count;
    end
  end

  // batch count
  always_ff @(posedge clk_core) begin
    if (!rst_n || commit_swap) begin
      batch_count <= '0;
    end else if (record_push) begin
      batch_count <= batch_count + 9'd1;
    end
  end

  // an update reset drops the response of every packet taken before it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cancelled <= 1'b0;
    end else if (!upd_running) begin
      cancelled <= 1'b1;
    end else if (header_take) begin
      cancelled <= 1'b0;
    end
  end

  // packet state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      flip_req <= 1'b0;
    end else begin
      flip_req <= 1'b0;
      case (state)
        STATE_HEADER: begin
          if (header_take) begin
            if (beat_last) begin
              state <= STATE_FINISH;
            end else if (header_type == TYPE_RECORDS) begin
              state <= STATE_RECORDS;
            end else begin
              state <= STATE_SKIP;
            end
          end
        end
        STATE_RECORDS, STATE_SKIP: begin
          if (!upd_running) begin
            state <= STATE_HEADER;
          end else if (take && beat_last) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (commit_go) begin
            state <= STATE_DRAIN;
          end else if (drop_response || (response_ready && !finish_wait)) begin
            state <= STATE_HEADER;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            flip_req <= 1'b1;
            state <= STATE_GRANT;
          end
        end
        STATE_GRANT: begin
          if (flip_grant) begin
            state <= STATE_COMMIT_RESPONSE;
          end
        end
        STATE_COMMIT_RESPONSE: begin
          if (drop_response || response_ready) begin
            state <= STATE_REPLAY;
          end
        end
        STATE_REPLAY: begin
          if (!replay_busy && queue_count == 3'd0) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && commit_swap) begin
      assert (!replay_busy);
    end
  end

endmodule
