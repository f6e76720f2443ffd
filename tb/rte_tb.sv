`timescale 1ns/1ps

module rte_tb;

  import rte_model_pkg::make_record;
  import rte_model_pkg::TYPE_RECORDS;
  import rte_model_pkg::TYPE_COMMIT;
  import rte_model_pkg::TYPE_CONFIG;
  import rte_model_pkg::TYPE_STATUS;

  logic        clk_core;
  logic        clk_upd;
  logic        rst_core_n;
  logic        rst_upd_n;
  logic        lk_req_valid;
  logic [7:0]  lk_req_block;
  logic [5:0]  lk_req_index;
  logic [15:0] lk_req_tag;
  logic        lk_rsp_valid;
  logic [27:0] lk_rsp_leaf;
  logic [7:0]  lk_rsp_gen;
  logic [15:0] lk_rsp_tag;
  logic        lk_rsp_err;
  logic        flip_valid;
  logic [7:0]  flip_gen;
  logic        upd_tvalid;
  logic        upd_tready;
  logic [63:0] upd_tdata;
  logic        upd_tlast;
  logic        rsp_tvalid;
  logic        rsp_tready;
  logic [63:0] rsp_tdata;
  logic        rsp_tlast;
  logic        scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  rte dut (
    .clk_core     (clk_core),
    .clk_upd      (clk_upd),
    .rst_core_n   (rst_core_n),
    .rst_upd_n    (rst_upd_n),
    .lk_req_valid (lk_req_valid),
    .lk_req_block (lk_req_block),
    .lk_req_index (lk_req_index),
    .lk_req_tag   (lk_req_tag),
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
    .rsp_tready   (rsp_tready),
    .rsp_tdata    (rsp_tdata),
    .rsp_tlast    (rsp_tlast),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  localparam real SAMPLE_NS = 0.02;
  localparam real UPD_PERIOD_NS = 1.25;
  localparam int  LATENCY = 10;
  localparam int  MERGE_WORDS_PER_KCYCLE_MIN = 3600;

`ifdef RTE_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          core_period_ps;
  int          upd_period_ps;
  real         core_start_ns;
  real         upd_start_ns;
  real         reset_min_ns;
  bit          judging;
  bit          verbose;

  rte_model_pkg::rte_model         model;
  rte_stimulus_pkg::rte_stimulus stimulus;
  rte_stimulus_pkg::rte_stimulus header_stimulus;

  function automatic int unsigned random_word();
    return stimulus.word();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // clocks
  // the period is read again at each rising edge, so that a test can slow the clock (set_core_period)
  task automatic run_core_clock();
    real high;
    real low;
    #(core_start_ns);
    forever begin
      high = (core_period_ps / 2) / 1000.0;
      low = (core_period_ps - core_period_ps / 2) / 1000.0;
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  endtask

  // a new clk_core period from the next rising edge on; either clock may run at any period at or
  // above its own
  task automatic set_core_period(int period_ps);
    real next_rise;
    @(negedge clk_core);
    next_rise = $realtime + (core_period_ps - core_period_ps / 2) / 1000.0;
    core_period_ps = period_ps;
    core_start_ns = next_rise;
    @(posedge clk_core);
  endtask

  task automatic run_upd_clock();
    real high;
    real low;
    high = (upd_period_ps / 2) / 1000.0;
    low = (upd_period_ps - upd_period_ps / 2) / 1000.0;
    #(upd_start_ns);
    forever begin
      clk_upd = 1'b1;
      #(high);
      clk_upd = 1'b0;
      #(low);
    end
  endtask

  function automatic real phase_gap(real t, real start, real period);
    real x;
    x = t - start;
    x = x - period * $floor(x / period);
    return x < period - x ? x : period - x;
  endfunction

  function automatic real edge_gap(real t);
    real gap;
    real core_period;
    real upd_period;
    real next;
    core_period = core_period_ps / 1000.0;
    upd_period = upd_period_ps / 1000.0;
    gap = phase_gap(t, core_start_ns, core_period);
    next = phase_gap(t, core_start_ns + (core_period_ps / 2) / 1000.0, core_period);
    if (next < gap) gap = next;
    next = phase_gap(t, upd_start_ns, upd_period);
    if (next < gap) gap = next;
    next = phase_gap(t, upd_start_ns + (upd_period_ps / 2) / 1000.0, upd_period);
    if (next < gap) gap = next;
    return gap;
  endfunction

  // reset pins move only here, well away from every clock edge
  task automatic clear_of_edges();
    while (edge_gap($realtime) < 0.06) #(0.011);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_upd(int cycles);
    repeat (cycles) @(posedge clk_upd);
  endtask

  // lookup port
  int        lookup_percent;
  int        lookup_block_low;
  int        lookup_block_high;
  bit [13:0] lookup_script [$];
  bit [15:0] next_tag;
  bit        request_valid;
  bit [7:0]  request_block;
  bit [5:0]  request_index;
  bit [15:0] request_tag;

  typedef struct {
    longint    sampled;
    bit [15:0] tag;
    bit [7:0]  block;
    bit [5:0]  index;
    bit [27:0] leaf;
    bit        err;
    int        gen;
    int        since_release;
    bit        probe;
    bit        written;
    bit [27:0] written_leaf;
  } lookup_t;

  lookup_t outstanding [$];
  longint  core_edge;
  int      core_since_release;
  int      latency_high;
  longint  requests;
  longint  results;
  longint  flips;

  // leaves that the test itself names, by block and index
  bit [27:0] written_leaf [bit [13:0]];

  // a probe request may also get the sweep's zero, up to the end of the sweep
  bit      sweep_probe;
  int      sweep_last_zero;
  int      sweep_first_read;

  always @(negedge clk_core) begin
    request_valid = 1'b0;
    request_block = 8'(random_word());
    request_index = 6'(random_word());
    request_tag = 16'(random_word());
    if (lookup_script.size() > 0) begin
      {request_block, request_index} = lookup_script.pop_front();
      request_valid = 1'b1;
    end else if (lookup_percent > 0 && random_below(100) < lookup_percent) begin
      request_block = 8'(random_range(lookup_block_low, lookup_block_high));
      request_valid = 1'b1;
    end
    if (request_valid) begin
      request_tag = next_tag;
      next_tag = next_tag + 16'd1;
    end
    lk_req_valid = request_valid;
    lk_req_block = request_block;
    lk_req_index = request_index;
    lk_req_tag = request_tag;
  end

  always @(posedge clk_core) begin
    #(SAMPLE_NS);
    core_sample();
  end

  function automatic void core_sample();
    lookup_t entry;
    bit [27:0] leaf;
    bit err;
    int gen;
    int latency;
    int match;
    bit mismatch;
    bit swept;

    core_edge++;
    model.cycle = core_edge;
    if (rst_core_n && core_since_release >= 0) core_since_release++;

    // results
    if (judging && lk_rsp_valid) begin
      match = -1;
      foreach (outstanding[i]) begin
        if (match < 0 && outstanding[i].tag == lk_rsp_tag) match = i;
      end
      if (match < 0) begin
        fail($sformatf("lookup result with tag %h and no request in flight", lk_rsp_tag));
      end else begin
        entry = outstanding[match];
        latency = int'(core_edge - entry.sampled);
        if (latency > latency_high) latency_high = latency;
        if (latency != LATENCY) fail($sformatf("lookup tag %h answered after %0d cycles", entry.tag, latency));
        mismatch = lk_rsp_leaf !== entry.leaf || lk_rsp_err !== entry.err || lk_rsp_gen !== 8'(entry.gen);
        swept = entry.probe && mismatch && lk_rsp_leaf === 28'd0 && lk_rsp_err === 1'b0 && lk_rsp_gen === 8'(entry.gen);
        if (swept) begin
          if (sweep_first_read >= 0) fail($sformatf("lookup tag %h got the sweep's zero after a read", entry.tag));
          sweep_last_zero = entry.since_release;
        end else if (mismatch) begin
          fail($sformatf("lookup block %0d index %0d tag %h: leaf %h err %b gen %0d, expected leaf %h err %b gen %0d",
                         entry.block, entry.index, entry.tag, lk_rsp_leaf, lk_rsp_err, lk_rsp_gen,
                         entry.leaf, entry.err, entry.gen));
        end else if (entry.probe && sweep_first_read < 0) begin
          sweep_first_read = entry.since_release;
        end
        if (entry.written && (lk_rsp_leaf !== entry.written_leaf || lk_rsp_err !== 1'b0)) begin
          fail($sformatf("lookup block %0d index %0d: leaf %h err %b, the test expects leaf %h", entry.block,
                         entry.index, lk_rsp_leaf, lk_rsp_err, entry.written_leaf));
        end
        for (int i = 0; i < match; i++) begin
          fail($sformatf("lookup tag %h overtaken by tag %h", outstanding[i].tag, entry.tag));
        end
        for (int i = 0; i <= match; i++) void'(outstanding.pop_front());
        results++;
      end
    end
    while (outstanding.size() > 0 && core_edge - outstanding[0].sampled > 2 * LATENCY) begin
      fail($sformatf("lookup block %0d index %0d tag %h got no result", outstanding[0].block,
                     outstanding[0].index, outstanding[0].tag));
      void'(outstanding.pop_front());
    end

    // request sampled at this edge
    if (request_valid && rst_core_n && core_since_release >= 3) begin
      model.lookup(int'(request_block), int'(request_index), leaf, err, gen);
      entry.sampled = core_edge;
      entry.tag = request_tag;
      entry.block = request_block;
      entry.index = request_index;
      entry.leaf = leaf;
      entry.err = err;
      entry.gen = gen;
      entry.since_release = core_since_release;
      entry.probe = sweep_probe;
      entry.written = written_leaf.exists({request_block, request_index});
      entry.written_leaf = entry.written ? written_leaf[{request_block, request_index}] : 28'd0;
      outstanding.push_back(entry);
      requests++;
    end

    // the flip applies to requests after this edge
    if (judging && flip_valid) begin
      if (!rst_core_n || core_since_release < 3) begin
        fail("flip_valid during a core reset");
      end else begin
        if (verbose) $display("INFO cycle %0d flip to generation %0d", core_edge, flip_gen);
        model.flip_seen(int'(flip_gen));
        flips++;
      end
    end

    if (model.errors > 25) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // result ports are flops on clk_core, so they move only at its rising edges, in a core reset too
  always @(lk_rsp_valid or flip_valid) begin
    if (judging && phase_gap($realtime, core_start_ns, core_period_ps / 1000.0) > SAMPLE_NS) begin
      fail($sformatf("lk_rsp_valid %b or flip_valid %b changed between clk_core edges", lk_rsp_valid, flip_valid));
    end
  end

  // update stream
  typedef struct {
    bit [63:0] data;
    bit        last;
  } beat_t;

  beat_t     send_queue [$];
  bit        beat_presented;
  bit        in_packet;
  bit        upd_pause;
  int        upd_idle_percent;
  int        rsp_ready_percent;
  bit        rsp_hold;
  bit        rsp_ready_driven;
  bit        tready_seen;
  bit        rsp_valid_seen;
  bit        rsp_last_seen;
  bit [63:0] rsp_data_seen;
  bit        upd_fell;
  bit        rsp_mid;
  bit [63:0] rsp_beat0;
  longint    upd_edge;
  longint    beats_accepted;
  longint    responses;
  int        upd_since_release;
  bit        upd_release_check;
  int        upd_since_core_fall;
  bit        core_ready_seen;
  bit        awaiting_ready;
  bit        ready_bound_valid;
  real       core_release_time;
  bit        must_finish;
  int        finish_wait;
  bit [15:0] sequence_number;
  bit        reserved_seen [bit [15:0]];

  always @(negedge clk_upd) begin
    if (!rst_upd_n) begin
      beat_presented = 1'b0;
    end else if (!beat_presented && !upd_pause && send_queue.size() > 0
                 && (upd_idle_percent == 0 || random_below(100) >= upd_idle_percent)) begin
      beat_presented = 1'b1;
    end
    if (beat_presented) begin
      upd_tvalid = 1'b1;
      upd_tdata = send_queue[0].data;
      upd_tlast = send_queue[0].last;
    end else begin
      upd_tvalid = 1'b0;
      upd_tdata = {random_word(), random_word()};
      upd_tlast = 1'(random_word());
    end
    rsp_ready_driven = !rsp_hold && random_below(100) < rsp_ready_percent;
    rsp_tready = rsp_ready_driven;
  end

  always @(posedge clk_upd) begin
    #(SAMPLE_NS);
    upd_sample();
  end

  function automatic void upd_sample();
    beat_t beat;
    bit live;

    upd_edge++;
    live = rst_upd_n && !upd_fell;

    // transfers at this edge
    if (live && beat_presented && tready_seen) begin
      beat = send_queue.pop_front();
      model.stream_beat(beat.data, beat.last);
      in_packet = !beat.last;
      beat_presented = 1'b0;
      beats_accepted++;
    end
    if (live && judging && rsp_valid_seen && rsp_ready_driven) begin
      if (!rsp_mid) begin
        if (rsp_last_seen) fail($sformatf("response beat 0 %h carries tlast", rsp_data_seen));
        rsp_beat0 = rsp_data_seen;
        rsp_mid = 1'b1;
      end else begin
        if (!rsp_last_seen) fail($sformatf("response beat 1 %h without tlast", rsp_data_seen));
        if (verbose) $display("INFO cycle %0d response %h %h", core_edge, rsp_beat0, rsp_data_seen);
        reserved_seen[rsp_beat0[59:44]] = rsp_beat0[22];
        model.response_seen(rsp_beat0, rsp_data_seen);
        rsp_mid = 1'b0;
        must_finish = 1'b0;
        responses++;
      end
    end

    // a stalled beat holds
    if (live && judging && rsp_valid_seen && !rsp_ready_driven) begin
      assert (rsp_tvalid && rsp_tdata === rsp_data_seen && rsp_tlast === rsp_last_seen)
      else fail($sformatf("stalled response beat %h changed to valid %b data %h last %b",
                          rsp_data_seen, rsp_tvalid, rsp_tdata, rsp_tlast));
    end

    if (judging) begin
      if (!rst_upd_n && (upd_tready || rsp_tvalid)) fail("upd_tready or rsp_tvalid high during the update reset");

      // release of the update reset
      if (rst_upd_n && upd_since_release >= 0) upd_since_release++;
      if (upd_release_check && rst_upd_n) begin
        if (upd_since_release <= 2 && upd_tready) begin
          fail($sformatf("upd_tready high at edge %0d after the update reset", upd_since_release));
        end
        if (upd_since_release == 3) begin
          if (!upd_tready) fail("upd_tready low at the 3rd clk_upd edge after the update reset");
          upd_release_check = 1'b0;
        end
      end

      // core reset seen from the update side
      if (!rst_core_n) begin
        upd_since_core_fall++;
        if (upd_since_core_fall >= 3 && upd_tready) begin
          fail($sformatf("upd_tready high %0d clk_upd edges into a core reset", upd_since_core_fall));
        end
      end
      if (!core_ready_seen && upd_since_core_fall >= 3 && rsp_tvalid && !rsp_valid_seen && !rsp_mid) begin
        fail("response started while the core side is not ready");
      end
      if (must_finish && rsp_mid && !rsp_tvalid) begin
        finish_wait++;
        if (finish_wait == 8) fail("response cut by a core reset was not finished");
      end else begin
        finish_wait = 0;
      end
      if (rst_core_n && !rst_upd_n) ready_bound_valid = 1'b0;
      if (awaiting_ready && rst_core_n && upd_tready) begin
        awaiting_ready = 1'b0;
        core_ready_seen = 1'b1;
      end
      if (awaiting_ready && ready_bound_valid
          && $realtime - SAMPLE_NS - core_release_time > 300.0 * core_period_ps / 1000.0 + 4.0 * UPD_PERIOD_NS) begin
        fail("upd_tready not back 300 clk_core plus 4 clk_upd cycles after the core reset");
        ready_bound_valid = 1'b0;
      end
    end

    upd_fell = 1'b0;
    tready_seen = upd_tready;
    rsp_valid_seen = rsp_tvalid;
    rsp_data_seen = rsp_tdata;
    rsp_last_seen = rsp_tlast;
  endfunction

  // stream rule, also as a property
  property stalled_response_holds;
    @(posedge clk_upd) disable iff (!rst_upd_n)
      rsp_tvalid && !rsp_tready |=> rsp_tvalid && $stable(rsp_tdata) && $stable(rsp_tlast);
  endproperty

  assert property (stalled_response_holds)
  else fail("assertion: stalled response beat changed");

  // resets
  function automatic void core_fall();
    rst_core_n = 1'b0;
    core_since_release = -1;
    outstanding.delete();
    upd_since_core_fall = 0;
    core_ready_seen = 1'b0;
    awaiting_ready = 1'b0;
    if (rsp_valid_seen || rsp_mid) must_finish = 1'b1;
    model.core_reset();
  endfunction

  function automatic void core_rise();
    rst_core_n = 1'b1;
    core_since_release = 0;
    core_release_time = $realtime;
    awaiting_ready = 1'b1;
    ready_bound_valid = rst_upd_n;
    model.core_release();
  endfunction

  // the master shares the update reset and drops what it had queued
  function automatic void upd_fall();
    rst_upd_n = 1'b0;
    upd_fell = 1'b1;
    upd_since_release = -1;
    upd_release_check = 1'b0;
    send_queue.delete();
    in_packet = 1'b0;
    beat_presented = 1'b0;
    upd_tvalid = 1'b0;
    rsp_mid = 1'b0;
    must_finish = 1'b0;
    model.upd_reset();
  endfunction

  function automatic void upd_rise();
    rst_upd_n = 1'b1;
    upd_since_release = 0;
    upd_release_check = core_ready_seen && rst_core_n;
  endfunction

  task automatic core_reset(real length_ns);
    clear_of_edges();
    core_fall();
    #(length_ns);
    clear_of_edges();
    core_rise();
  endtask

  task automatic upd_reset(real length_ns);
    clear_of_edges();
    upd_fall();
    #(length_ns);
    clear_of_edges();
    upd_rise();
  endtask

  task automatic both_reset(real length_ns, real core_delay_ns);
    clear_of_edges();
    upd_fall();
    if (core_delay_ns > 0.0) begin
      #(core_delay_ns);
      clear_of_edges();
    end
    core_fall();
    #(length_ns);
    clear_of_edges();
    upd_rise();
    if (core_delay_ns > 0.0) begin
      #(core_delay_ns);
      clear_of_edges();
    end
    core_rise();
  endtask

  // packets
  bit [63:0] packet_beats [$];

  function automatic void begin_packet(bit [3:0] kind, int pool = 0);
    bit [63:0] header;
    // ignored bits are random, drawn from a stream of their own so that a seed's records stay the same
    header = {header_stimulus.word(), header_stimulus.word()};
    header[63:60] = kind;
    header[59:44] = sequence_number;
    if (kind == TYPE_CONFIG) header[8:0] = 9'(pool);
    sequence_number = sequence_number + 16'd1;
    packet_beats.delete();
    packet_beats.push_back(header);
  endfunction

  function automatic void end_packet();
    beat_t beat;
    foreach (packet_beats[i]) begin
      beat.data = packet_beats[i];
      beat.last = i == packet_beats.size() - 1;
      send_queue.push_back(beat);
    end
    packet_beats.delete();
  endfunction

  function automatic bit [15:0] last_sequence();
    return sequence_number - 16'd1;
  endfunction

  function automatic void send_status();
    begin_packet(TYPE_STATUS);
    end_packet();
  endfunction

  function automatic void send_commit();
    begin_packet(TYPE_COMMIT);
    end_packet();
  endfunction

  function automatic void send_config(int pool);
    begin_packet(TYPE_CONFIG, pool);
    end_packet();
  endfunction

  bit [63:0] record_list [$];

  function automatic void send_records();
    begin_packet(TYPE_RECORDS);
    foreach (record_list[i]) packet_beats.push_back(record_list[i]);
    record_list.delete();
    end_packet();
  endfunction

  function automatic bit [63:0] record(bit op, int block, int base, int span, int plen, bit is_static, bit [27:0] leaf);
    return make_record(op, block, base, span, plen, is_static, leaf);
  endfunction

  function automatic bit [63:0] add(int block, int base, int span, int plen, bit [19:0] hop, bit is_static = 0);
    return make_record(1'b0, block, base, span, plen, is_static, {8'h00, hop});
  endfunction

  function automatic bit [63:0] remove(int block, int base, int span, int plen, bit [27:0] replacement);
    return make_record(1'b1, block, base, span, plen, 1'b0, replacement);
  endfunction

  function automatic int random_plen();
    return stimulus.plen();
  endfunction

  function automatic bit [63:0] random_record(int block_low, int block_high, int span_low, int span_high);
    return stimulus.record(block_low, block_high, span_low, span_high);
  endfunction

  function automatic void queue_random_records(int count, int block_low, int block_high, int span_low, int span_high);
    for (int i = 0; i < count; i++) record_list.push_back(random_record(block_low, block_high, span_low, span_high));
    send_records();
  endfunction

  // waits
  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    while (!(send_queue.size() == 0 && !beat_presented && !rsp_mid && model.quiet())) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream not quiet after %0d cycles: %0d beats to send, %0d packets open",
                       limit, send_queue.size(), model.pending.size() + model.region.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 1000);
    int waited;
    waited = 0;
    while (!core_ready_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("core side never ready");
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int limit = 20000);
    int waited;
    waited = 0;
    while (beats_accepted < count) begin
      @(posedge clk_upd);
      waited++;
      if (waited > limit) begin
        fail("stream beats not accepted");
        return;
      end
    end
  endtask

  task automatic check_blocks(int first, int count);
    int saved;
    saved = lookup_percent;
    lookup_percent = 0;
    for (int block = first; block < first + count; block++) begin
      for (int index = 0; index < 64; index++) lookup_script.push_back({8'(block), 6'(index)});
    end
    while (lookup_script.size() > 0) @(posedge clk_core);
    wait_core(LATENCY + 4);
    written_leaf.delete();
    lookup_percent = saved;
  endtask

  // the worked outcome is held against the model now and against the lookup port at the next check_blocks
  function automatic void expect_leaf(int block, int index, bit [27:0] leaf);
    bit [27:0] model_leaf;
    model_leaf = model.leaf_in(model.active, block, index);
    if (model_leaf !== leaf) begin
      fail($sformatf("model: block %0d index %0d holds %h, worked example gives %h", block, index, model_leaf, leaf));
    end
    written_leaf[{8'(block), 6'(index)}] = leaf;
  endfunction

  function automatic void expect_reserved(bit [15:0] sequence_seen, bit value, string what);
    if (!reserved_seen.exists(sequence_seen)) begin
      fail($sformatf("%s: no response to seq %h", what, sequence_seen));
    end else if (reserved_seen[sequence_seen] !== value) begin
      fail($sformatf("%s: reserved bit %b in the response to seq %h, the test expects %b", what,
                     reserved_seen[sequence_seen], sequence_seen, value));
    end
  endfunction

  // faults
  function automatic int free_fault();
    for (int i = 0; i < rte_tb_sram_pkg::FAULTS; i++) begin
      if (!rte_tb_sram_pkg::fault[i].armed) return i;
    end
    fail("bench: no free fault slot");
    return 0;
  endfunction

  function automatic int arm_word_fault(int copy, int slice, int bank, int row, bit [127:0] mask);
    int slot;
    slot = free_fault();
    rte_tb_sram_pkg::fault[slot].on_write = 0;
    rte_tb_sram_pkg::fault[slot].every_write = 0;
    rte_tb_sram_pkg::fault[slot].log = 0;
    rte_tb_sram_pkg::fault[slot].slice = slice;
    rte_tb_sram_pkg::fault[slot].copy = copy;
    rte_tb_sram_pkg::fault[slot].bank = bank;
    rte_tb_sram_pkg::fault[slot].log_index = -1;
    rte_tb_sram_pkg::fault[slot].row = row;
    rte_tb_sram_pkg::fault[slot].mask = mask;
    rte_tb_sram_pkg::fault[slot].fired = 0;
    rte_tb_sram_pkg::fault[slot].armed = 1;
    model.damage_word(copy, slice, bank, row, mask);
    return slot;
  endfunction

  function automatic void check_landed(int slot);
    if (rte_tb_sram_pkg::fault[slot].fired != 1) begin
      fail($sformatf("fault did not land in slice %0d copy %0d bank %0d row %0d", rte_tb_sram_pkg::fault[slot].slice,
                     rte_tb_sram_pkg::fault[slot].copy, rte_tb_sram_pkg::fault[slot].bank,
                     rte_tb_sram_pkg::fault[slot].row));
      rte_tb_sram_pkg::fault[slot].armed = 0;
    end
  endfunction

  task automatic damage_word(int copy, int slice, int bank, int row, bit [127:0] mask);
    int slot;
    slot = arm_word_fault(copy, slice, bank, row, mask);
    wait_core(3);
    check_landed(slot);
  endtask

  function automatic int damage_log(bit [19:0] marker, bit every, bit [59:0] mask);
    int slot;
    slot = free_fault();
    rte_tb_sram_pkg::fault[slot].on_write = 1;
    rte_tb_sram_pkg::fault[slot].every_write = every;
    rte_tb_sram_pkg::fault[slot].log = 1;
    rte_tb_sram_pkg::fault[slot].log_index = -1;
    rte_tb_sram_pkg::fault[slot].marker = marker;
    rte_tb_sram_pkg::fault[slot].mask = {68'b0, mask};
    rte_tb_sram_pkg::fault[slot].fired = 0;
    rte_tb_sram_pkg::fault[slot].armed = 1;
    model.damage_log(marker, every, mask);
    return slot;
  endfunction

  function automatic bit [127:0] bits(int first, int second = -1);
    bit [127:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0) mask[second] = 1'b1;
    return mask;
  endfunction

  // data bit 111 sits at code position 119, the last one, and the Hamming flips move the
  // syndrome from there. the parity bit is added when needed to keep the flip count odd.
  function automatic bit [127:0] beyond_last_position(int syndrome);
    bit [127:0] mask;
    mask = bits(111);
    for (int j = 0; j < 7; j++) begin
      if (((119 ^ syndrome) >> j) & 1) mask[112 + j] = 1'b1;
    end
    if ($countones(mask) % 2 == 0) mask[119] = 1'b1;
    return mask;
  endfunction

  // runs
  function automatic real test_limit_us(string name);
    case (name)
      "workload": return 120.0;
      "basic": return 120.0;
      "same_word": return 80.0;
      "bank_gap": return 80.0;
      "commits": return 120.0;
      "batch": return 80.0;
      "malformed": return 60.0;
      "ecc": return 80.0;
      "stall": return 120.0;
      "reset_core": return 80.0;
      "reset_upd": return 60.0;
      "reset_both": return 80.0;
      "reset_sweep": return 120.0;
      "static_add": return 120.0;
      "pool_exceeded": return 80.0;
      default: return 10.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "basic": test_basic();
      "same_word": test_same_word();
      "bank_gap": test_bank_gap();
      "commits": test_commits();
      "batch": test_batch();
      "malformed": test_malformed();
      "ecc": test_ecc();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_upd": test_reset_upd();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "static_add": test_static_add();
      "pool_exceeded": test_pool_exceeded();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic wait_writes(longint count, int limit = 20000);
    int waited;
    waited = 0;
    while (rte_tb_sram_pkg::word_writes < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("SRAM writes stopped");
        return;
      end
    end
  endtask

  task automatic wait_response_presented(int limit = 5000);
    int waited;
    waited = 0;
    while (!rsp_valid_seen) begin
      @(posedge clk_upd);
      waited++;
      if (waited > limit) begin
        fail("no response presented");
        return;
      end
    end
  endtask

  task automatic test_workload();
    longint start_edge;
    longint start_results;
    longint writes_before;
    longint window_edge;
    longint window_writes;
    longint merge_words;
    longint lookups_per_kcycle;

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;
    rsp_ready_percent = 90;
    wait_core(2 * LATENCY);
    start_edge = core_edge;
    start_results = results;

    // mixed records, status and commits
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 4; i++) queue_random_records(random_range(1, 48), 0, 63, 0, 6);
      send_status();
      send_commit();
    end
    wait_quiet();

    // sustained window of full-block records
    writes_before = rte_tb_sram_pkg::word_writes;
    for (int i = 0; i < 256; i++) record_list.push_back(random_record(0, 255, 6, 6));
    send_records();
    wait_writes(writes_before + 400);
    window_edge = core_edge;
    window_writes = rte_tb_sram_pkg::word_writes;
    wait_core(600);
    merge_words = (rte_tb_sram_pkg::word_writes - window_writes) * 1000 / (core_edge - window_edge);
    send_commit();

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 3; i++) queue_random_records(random_range(1, 64), 0, 63, 0, 6);
      send_status();
      send_commit();
    end
    wait_quiet();
    lookups_per_kcycle = (results - start_results) * 1000 / (core_edge - start_edge);
    $display("FIGURE lookups_per_kcycle %0d", lookups_per_kcycle);
    $display("FIGURE merge_words_per_kcycle %0d", merge_words);
    if (merge_words < MERGE_WORDS_PER_KCYCLE_MIN) begin
      fail($sformatf("%0d merge words per 1,000 cycles in the full-block window, target %0d", merge_words,
                     MERGE_WORDS_PER_KCYCLE_MIN));
    end
    check_blocks(0, 64);
  endtask

  task automatic test_basic();
    lookup_block_low = 0;
    lookup_block_high = 31;
    lookup_percent = 30;

    // one leaf through the add and delete rules
    record_list.push_back(add(1, 0, 0, 24, 20'hA0001));
    record_list.push_back(add(1, 0, 0, 16, 20'hB0002));
    record_list.push_back(add(1, 0, 0, 24, 20'hC0003, 1'b1));
    record_list.push_back(add(1, 0, 0, 28, 20'hD0004));
    record_list.push_back(remove(1, 0, 0, 24, {1'b1, 1'b0, 6'd16, 20'hE0005}));
    record_list.push_back(remove(1, 0, 0, 28, {1'b1, 1'b0, 6'd16, 20'hF0006}));
    record_list.push_back(remove(1, 1, 0, 8, 28'd0));
    record_list.push_back(add(1, 1, 0, 0, 20'h11111));
    record_list.push_back(remove(1, 1, 0, 0, 28'd0));
    record_list.push_back(add(1, 5, 0, 12, 20'h55555, 1'b1));
    record_list.push_back(add(1, 5, 0, 12, 20'h55556));
    record_list.push_back(make_record(1'b0, 1, 2, 0, 20, 1'b1, 28'hFF1_2345));
    record_list[record_list.size() - 1][63:53] = 11'h7FF;
    send_records();

    // nested prefixes in one block
    record_list.push_back(add(2, 0, 6, 0, 20'h0A000));
    record_list.push_back(add(2, 32, 5, 27, 20'h0B000));
    record_list.push_back(add(2, 40, 3, 29, 20'h0C000));
    record_list.push_back(add(2, 44, 2, 30, 20'h0D000));
    record_list.push_back(add(2, 46, 1, 31, 20'h0E000));
    record_list.push_back(add(2, 47, 0, 32, 20'h0F000));
    record_list.push_back(add(2, 0, 4, 0, 20'h01000));
    record_list.push_back(remove(2, 32, 5, 27, {1'b1, 1'b0, 6'd0, 20'h0A000}));
    send_records();

    // every span at the last aligned base
    for (int span = 6; span >= 0; span--) begin
      record_list.push_back(add(3, 64 - (1 << span), span, 32 - 4 * span, 20'h30000 + 20'(span)));
    end
    send_records();
    send_commit();
    wait_quiet();

    expect_leaf(1, 0, {1'b1, 1'b0, 6'd16, 20'hF0006});
    expect_leaf(1, 1, 28'd0);
    expect_leaf(1, 2, {1'b1, 1'b1, 6'd20, 20'h12345});
    expect_leaf(1, 5, REVISION_B ? {1'b1, 1'b1, 6'd12, 20'h55555} : {1'b1, 1'b0, 6'd12, 20'h55556});
    expect_leaf(2, 0, {1'b1, 1'b0, 6'd0, 20'h01000});
    expect_leaf(2, 20, {1'b1, 1'b0, 6'd0, 20'h0A000});
    expect_leaf(2, 33, {1'b1, 1'b0, 6'd0, 20'h0A000});
    expect_leaf(2, 41, {1'b1, 1'b0, 6'd29, 20'h0C000});
    expect_leaf(2, 45, {1'b1, 1'b0, 6'd30, 20'h0D000});
    expect_leaf(2, 46, {1'b1, 1'b0, 6'd31, 20'h0E000});
    expect_leaf(2, 47, {1'b1, 1'b0, 6'd32, 20'h0F000});
    expect_leaf(2, 50, {1'b1, 1'b0, 6'd0, 20'h0A000});
    expect_leaf(3, 0, {1'b1, 1'b0, 6'd8, 20'h30006});
    expect_leaf(3, 40, {1'b1, 1'b0, 6'd12, 20'h30005});
    expect_leaf(3, 50, {1'b1, 1'b0, 6'd16, 20'h30004});
    expect_leaf(3, 57, {1'b1, 1'b0, 6'd20, 20'h30003});
    expect_leaf(3, 61, {1'b1, 1'b0, 6'd24, 20'h30002});
    expect_leaf(3, 62, {1'b1, 1'b0, 6'd28, 20'h30001});
    expect_leaf(3, 63, {1'b1, 1'b0, 6'd32, 20'h30000});
    check_blocks(1, 3);

    // random records over a few blocks, so that they overlap
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 3; i++) queue_random_records(random_range(10, 40), 8, 23, 0, 6);
      send_commit();
      wait_quiet();
      check_blocks(8, 16);
    end

    // the replayed copy, then the whole table
    send_commit();
    wait_quiet();
    check_blocks(0, 256);
  endtask

  function automatic void queue_prefill(int block, int count);
    for (int i = 0; i < count; i++) record_list.push_back(add(block, 0, 6, random_range(1, 32), 20'(random_word())));
    send_records();
  endfunction

  task automatic test_same_word();
    longint stream_feed;
    int block;
    int bank;
    int base;
    int filler_bank;
    bit [19:0] hop;

    lookup_block_low = 96;
    lookup_block_high = 127;
    lookup_percent = 30;

    // directed pairs on one word at gaps of 1 to 5
    for (int slice = 0; slice < 4; slice++) begin
      for (int gap = 1; gap <= 5; gap++) begin
        for (int variant = 0; variant < 5; variant++) begin
          block = 96 + gap * 5 + variant;
          bank = (gap + variant + slice) % 4;
          base = bank * 16 + slice * 4;
          hop = 20'(slice * 4096 + gap * 256 + variant * 16);
          queue_prefill(126, 4);
          case (variant)
            0: record_list.push_back(add(block, base, 0, 20, hop + 1));
            1: record_list.push_back(add(block, base + 1, 0, 20, hop + 1));
            2: record_list.push_back(add(block, base, 1, 12, hop + 1));
            3: record_list.push_back(add(block, base, 2, 8, hop + 1));
            default: record_list.push_back(add(block, base + 2, 0, 24, hop + 1));
          endcase
          for (int k = 1; k < gap; k++) begin
            filler_bank = (bank + k) % 4;
            if (filler_bank == bank) filler_bank = (bank + 1) % 4;
            record_list.push_back(add(127, filler_bank * 16 + slice * 4 + k % 4, 0, 8, hop + 20'(k)));
          end
          case (variant)
            0: record_list.push_back(add(block, base, 0, 16, hop + 2));
            1: record_list.push_back(remove(block, base + 1, 0, 20, {1'b1, 1'b0, 6'd12, hop + 20'd2}));
            2: record_list.push_back(add(block, base, 2, 12, hop + 2));
            3: record_list.push_back(add(block, base + 3, 0, 9, hop + 2));
            default: begin
              record_list.push_back(remove(block, base + 2, 0, 24, {1'b1, 1'b0, 6'd16, hop + 20'd2}));
              record_list.push_back(add(block, base + 2, 0, 16, hop + 3));
            end
          endcase
          send_records();
        end
      end
      send_commit();
      wait_quiet();
      check_blocks(101, 25);
      send_commit();
      wait_quiet();
      check_blocks(101, 25);
    end

    // dense random traffic on two words of each slice
    for (int slice = 0; slice < 4; slice++) begin
      queue_prefill(126, 6);
      for (int i = 0; i < 60; i++) begin
        int span;
        span = random_range(0, 2);
        base = random_range(0, 1) * 16 + slice * 4 + (random_below(4) & ~((1 << span) - 1));
        if (random_below(4) == 0) begin
          record_list.push_back(remove(100, base, span, random_plen(), {1'b1, 1'b0, 6'(random_below(16)), 20'(random_word())}));
        end else begin
          record_list.push_back(add(100, base, span, random_plen(), 20'(random_word())));
        end
      end
      for (int i = 0; i < 12; i++) record_list.push_back(random_record(100, 100, 3, 6));
      send_records();
      send_commit();
      wait_quiet();
      check_blocks(100, 1);
      send_commit();
      wait_quiet();
      check_blocks(100, 1);
    end
    check_blocks(126, 2);

    // one word in every slice merged once a cycle, fed by the stream and then by the replay
    stream_feed = 1000 * core_period_ps / upd_period_ps;
    if (stream_feed > 1000) stream_feed = 1000;
    for (int i = 0; i < 240; i++) record_list.push_back(add(99, 16, 4, random_plen(), 20'(random_word())));
    send_records();
    same_word_rates(40, 150, (500 + stream_feed) / 2, "stream");
    wait_quiet();
    send_commit();
    same_word_rates(40, 150, 750, "replay");
    wait_quiet();
    check_blocks(99, 1);
  endtask

  // a two-cycle loop gives 500 words per 1,000 cycles in each slice
  task automatic same_word_rates(int lead, int cycles, longint bound, string feed);
    longint start_writes [4];
    longint window_writes [4];
    longint window_edge;
    longint rate;
    bit started;

    for (int slice = 0; slice < 4; slice++) start_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    started = 0;
    for (int waited = 0; !started && waited < 20000; waited++) begin
      @(posedge clk_core);
      started = 1;
      for (int slice = 0; slice < 4; slice++) begin
        if (rte_tb_sram_pkg::word_writes_by_slice[slice] < start_writes[slice] + lead) started = 0;
      end
    end
    if (!started) fail($sformatf("same-word burst from the %s never reached every slice", feed));

    window_edge = core_edge;
    for (int slice = 0; slice < 4; slice++) window_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    wait_core(cycles);
    for (int slice = 0; slice < 4; slice++) begin
      rate = (rte_tb_sram_pkg::word_writes_by_slice[slice] - window_writes[slice]) * 1000 / (core_edge - window_edge);
      $display("INFO slice %0d same-word merges per kcycle from the %s: %0d", slice, feed, rate);
      if (rate < bound) fail($sformatf("slice %0d merges one word %0d times per 1,000 cycles from the %s, bound %0d",
                                       slice, rate, feed, bound));
    end
  endtask

  // a burst into one bank, or into two banks of every slice, that starts after one idle stream
  // cycle, at many clock phases. the stream offers a record every 1.33 core cycles, more than
  // either takes, so the slice runs at its own rate once the burst has started. then full-block
  // bursts in which a same-word merge meets a command boundary twice in every slice, and bursts
  // whose two-bank records alternate between banks 0-1 and banks 2-3 after a few one-bank records,
  // or all update one block after one-bank records on its two banks.
  task automatic test_bank_gap();
    int rated_period_ps;
    lookup_block_low = 0;
    lookup_block_high = 255;
    lookup_percent = 50;
    for (int trial = 0; trial < 24; trial++) bank_burst_after_gap(trial % 2 == 1);
    for (int trial = 0; trial < 4; trial++) full_block_after_repeat(trial % 2 == 1);
    for (int trial = 0; trial < 4; trial++) halves_after_one_bank(trial % 2 == 0);
    for (int trial = 0; trial < 24; trial++) one_block_after_gap();
    rated_period_ps = core_period_ps;
    set_core_period(1600);
    for (int trial = 0; trial < 8; trial++) banks_in_turn();
    set_core_period(rated_period_ps);
  endtask

  task automatic bank_burst_after_gap(bit two_banks);
    int slice;
    int bank;
    int row;
    int span;
    longint first_beat;
    longint start_writes;
    longint window_writes;
    longint window_edge;
    longint rate;
    longint bound;
    bit started;
    string banks;

    banks = two_banks ? "two banks" : "one bank";
    slice = random_below(4);
    bank = random_below(4);
    row = random_below(256);
    #(random_below(1250) / 1000.0);

    // one word per record in one bank of one slice, or 32 leaves in banks 2k and 2k+1 of every slice
    for (int i = 0; i < 128; i++) begin
      if (two_banks) begin
        record_list.push_back(add((row + i) % 256, (bank / 2) * 32, 5, random_plen(), 20'(random_word())));
      end else begin
        span = random_range(0, 2);
        record_list.push_back(add((row + i) % 256, bank * 16 + slice * 4 + (random_below(4) & ~((1 << span) - 1)),
                                  span, random_plen(), 20'(random_word())));
      end
    end
    start_writes = rte_tb_sram_pkg::word_writes_by_slice[slice];
    first_beat = beats_accepted;
    send_records();

    // upd_tvalid low for one cycle after the first record
    while (beats_accepted < first_beat + 2) begin
      @(posedge clk_upd);
      #(2 * SAMPLE_NS);
    end
    upd_pause = 1'b1;
    @(posedge clk_upd);
    #(2 * SAMPLE_NS);
    upd_pause = 1'b0;

    // one word per two cycles within a bank, one per cycle across banks
    started = 0;
    for (int waited = 0; !started && waited < 2000; waited++) begin
      @(posedge clk_core);
      started = rte_tb_sram_pkg::word_writes_by_slice[slice] >= start_writes + 16;
    end
    if (!started) fail("burst after an idle stream cycle never reached its slice");
    window_edge = core_edge;
    window_writes = rte_tb_sram_pkg::word_writes_by_slice[slice];
    wait_core(120);
    rate = (rte_tb_sram_pkg::word_writes_by_slice[slice] - window_writes) * 1000 / (core_edge - window_edge);
    bound = two_banks ? 960 : 480;
    if (verbose) $display("INFO slice %0d %s after an idle stream cycle: %0d words per 1,000 cycles", slice, banks, rate);
    if (rate < bound) begin
      fail($sformatf("slice %0d merges %0d words per 1,000 cycles into %s after an idle stream cycle, bound %0d",
                     slice, rate, banks, bound));
    end

    send_commit();
    send_commit();
    wait_quiet();
    check_blocks(row, 1);
  endtask

  // with clk_core at 1.6 ns, so that the stream offers more than one record per core cycle: records
  // of 16 leaves (one word in every slice) whose bank goes round the four banks in turn, with
  // upd_tvalid low for one or two cycles after the first one to four. consecutive words are in
  // different banks, so each slice merges one word per cycle.
  task automatic banks_in_turn();
    int row;
    int lead;
    int pause;
    int first_bank;
    longint first_beat;
    longint start_writes [4];
    longint window_writes [4];
    longint window_edge;
    longint rate;
    bit started;

    row = random_below(256);
    lead = random_range(1, 4);
    pause = random_range(1, 2);
    first_bank = random_below(4);
    #(random_below(1250) / 1000.0);
    for (int i = 0; i < 192; i++) begin
      record_list.push_back(add((row + i) % 256, ((first_bank + i) % 4) * 16, 4, random_plen(), 20'(random_word())));
    end
    for (int slice = 0; slice < 4; slice++) start_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    first_beat = beats_accepted;
    upd_idle_percent = 0;
    send_records();

    // upd_tvalid low for one or two cycles after the first records
    while (beats_accepted < first_beat + 1 + lead) begin
      @(posedge clk_upd);
      #(2 * SAMPLE_NS);
    end
    upd_pause = 1'b1;
    repeat (pause) @(posedge clk_upd);
    #(2 * SAMPLE_NS);
    upd_pause = 1'b0;

    started = 0;
    for (int waited = 0; !started && waited < 2000; waited++) begin
      @(posedge clk_core);
      started = 1;
      for (int slice = 0; slice < 4; slice++) begin
        if (rte_tb_sram_pkg::word_writes_by_slice[slice] < start_writes[slice] + 48) started = 0;
      end
    end
    if (!started) fail("burst of records on the banks in turn never reached every slice");
    window_edge = core_edge;
    for (int slice = 0; slice < 4; slice++) window_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    wait_core(120);
    for (int slice = 0; slice < 4; slice++) begin
      rate = (rte_tb_sram_pkg::word_writes_by_slice[slice] - window_writes[slice]) * 1000 / (core_edge - window_edge);
      if (verbose) $display("INFO slice %0d, one-word records on the banks in turn after a pause in the stream: %0d words per 1,000 cycles",
                            slice, rate);
      if (rate < 960) begin
        fail($sformatf("slice %0d merges %0d words per 1,000 cycles from one-word records on the banks in turn after a pause in the stream, bound 960",
                       slice, rate));
      end
    end

    send_commit();
    send_commit();
    wait_quiet();
    check_blocks(row, 8);
  endtask

  // one to six records of 16 leaves, each in one bank of every slice, then 32-leaf records that
  // alternate between banks 0-1 and banks 2-3 of every slice, with upd_tvalid low for one cycle
  // among the first records. every bank takes one word per two records, so each slice merges one
  // word per cycle across banks, two cycles a record, against 1.33 at which the stream offers them.
  // with ends_301 the one-bank records end on banks 3, 0 and 1 and the pairs start on banks 2-3.
  task automatic halves_after_one_bank(bit ends_301);
    int row;
    int prefix;
    int pause_after;
    int bank;
    int half;
    longint first_beat;
    longint start_writes [4];
    longint window_writes [4];
    longint window_edge;
    longint rate;
    bit started;

    row = random_below(256);
    prefix = ends_301 ? random_range(3, 6) : random_range(1, 6);
    pause_after = random_range(1, prefix);
    half = ends_301 ? 1 : random_below(2);
    #(random_below(1250) / 1000.0);
    for (int i = 0; i < prefix + 184; i++) begin
      if (i < prefix) begin
        bank = ends_301 ? (i + 10 - prefix) % 4 : random_below(4);
        record_list.push_back(add((row + i) % 256, bank * 16, 4, random_plen(), 20'(random_word())));
      end else begin
        record_list.push_back(add((row + i) % 256, ((i - prefix + half) % 2) * 32, 5, random_plen(), 20'(random_word())));
      end
    end
    for (int slice = 0; slice < 4; slice++) start_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    first_beat = beats_accepted;
    upd_idle_percent = 0;
    send_records();

    // upd_tvalid low for one cycle after one of the one-bank records
    while (beats_accepted < first_beat + 1 + pause_after) begin
      @(posedge clk_upd);
      #(2 * SAMPLE_NS);
    end
    upd_pause = 1'b1;
    @(posedge clk_upd);
    #(2 * SAMPLE_NS);
    upd_pause = 1'b0;

    // every slice at one word per cycle from 24 two-bank records on
    started = 0;
    for (int waited = 0; !started && waited < 2000; waited++) begin
      @(posedge clk_core);
      started = 1;
      for (int slice = 0; slice < 4; slice++) begin
        if (rte_tb_sram_pkg::word_writes_by_slice[slice] < start_writes[slice] + prefix + 48) started = 0;
      end
    end
    if (!started) fail("burst of alternating two-bank records never reached every slice");
    window_edge = core_edge;
    for (int slice = 0; slice < 4; slice++) window_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    wait_core(240);
    for (int slice = 0; slice < 4; slice++) begin
      rate = (rte_tb_sram_pkg::word_writes_by_slice[slice] - window_writes[slice]) * 1000 / (core_edge - window_edge);
      if (verbose) $display("INFO slice %0d, two-bank records on alternating halves after %0d one-bank records: %0d words per 1,000 cycles",
                            slice, prefix, rate);
      if (rate < 960) begin
        fail($sformatf("slice %0d merges %0d words per 1,000 cycles from two-bank records on alternating halves after %0d one-bank records, bound 960",
                       slice, rate, prefix));
      end
    end

    send_commit();
    send_commit();
    wait_quiet();
    check_blocks(row, 8);
  endtask

  // 96 records that all update one block: two records of 16 leaves on one bank of a half (one word
  // of that bank in every slice), upd_tvalid low for one cycle, one record of 16 leaves on the other
  // bank of the half, then 32-leaf records on that half (banks 0-1 or 2-3 of every slice), a quarter
  // of them deletes. each slice merges the same two words again and again, back-to-back merges of
  // one word are forwarded, and each bank takes one word every two cycles, so each slice merges one
  // word per cycle across its two banks, two cycles a record, against 1.33 at which the stream
  // offers them.
  task automatic one_block_after_gap();
    int row;
    int half;
    int first;
    int bank;
    int base;
    int span;
    int length;
    longint first_beat;
    longint start_writes [4];
    longint window_writes [4];
    longint window_edge;
    longint rate;
    bit started;

    row = random_below(256);
    half = random_below(2);
    first = random_below(2);
    #(random_below(1250) / 1000.0);
    for (int i = 0; i < 96; i++) begin
      bank = half * 2 + (i < 2 ? first : 1 - first);
      base = i < 3 ? bank * 16 : half * 32;
      span = i < 3 ? 4 : 5;
      length = random_plen();
      if (random_below(4) == 0) begin
        record_list.push_back(remove(row, base, span, length,
                                     {1'b1, 1'(random_word()), 6'(random_below(length + 1)), 20'(random_word())}));
      end else begin
        record_list.push_back(record(1'b0, row, base, span, length, 1'(random_word()), {8'h00, 20'(random_word())}));
      end
    end
    for (int slice = 0; slice < 4; slice++) start_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    first_beat = beats_accepted;
    upd_idle_percent = 0;
    send_records();

    // upd_tvalid low for one cycle after the two records on one bank
    while (beats_accepted < first_beat + 3) begin
      @(posedge clk_upd);
      #(2 * SAMPLE_NS);
    end
    upd_pause = 1'b1;
    @(posedge clk_upd);
    #(2 * SAMPLE_NS);
    upd_pause = 1'b0;

    // every slice at one word per cycle from 24 two-bank records on
    started = 0;
    for (int waited = 0; !started && waited < 2000; waited++) begin
      @(posedge clk_core);
      started = 1;
      for (int slice = 0; slice < 4; slice++) begin
        if (rte_tb_sram_pkg::word_writes_by_slice[slice] < start_writes[slice] + 3 + 48) started = 0;
      end
    end
    if (!started) fail("burst of two-bank records on one block never reached every slice");
    window_edge = core_edge;
    for (int slice = 0; slice < 4; slice++) window_writes[slice] = rte_tb_sram_pkg::word_writes_by_slice[slice];
    wait_core(120);
    for (int slice = 0; slice < 4; slice++) begin
      rate = (rte_tb_sram_pkg::word_writes_by_slice[slice] - window_writes[slice]) * 1000 / (core_edge - window_edge);
      if (verbose) $display("INFO slice %0d, two-bank records on one block after one-bank records on banks %0d, %0d, %0d and an idle stream cycle: %0d words per 1,000 cycles",
                            slice, half * 2 + first, half * 2 + first, half * 2 + 1 - first, rate);
      if (rate < 960) begin
        fail($sformatf("slice %0d merges %0d words per 1,000 cycles from two-bank records on one block after one-bank records on banks %0d, %0d, %0d and an idle stream cycle, bound 960",
                       slice, rate, half * 2 + first, half * 2 + first, half * 2 + 1 - first));
      end
    end

    send_commit();
    send_commit();
    wait_quiet();
    check_blocks(row, 1);
  endtask

  // full-block records on consecutive blocks, in which two records repeat the block of the record
  // before them, so that a same-word merge meets a command boundary twice in every slice. the stream,
  // idle in one cycle of ten or in none, still offers more than the slices take.
  task automatic full_block_after_repeat(bit idle);
    int row;
    int first_repeat;
    int second_repeat;
    int block;
    longint start_writes;
    longint window_writes;
    longint window_edge;
    longint rate;
    bit started;

    row = random_below(256);
    first_repeat = random_range(16, 40);
    second_repeat = first_repeat + random_range(2, 24);
    #(random_below(1250) / 1000.0);
    block = row;
    for (int i = 0; i < 256; i++) begin
      if (i > 0 && i != first_repeat && i != second_repeat) block = (block + 1) % 256;
      record_list.push_back(add(block, 0, 6, random_plen(), 20'(random_word())));
    end
    start_writes = rte_tb_sram_pkg::word_writes;
    upd_idle_percent = idle ? 10 : 0;
    send_records();

    // four slices at one word per cycle across banks, from four records past the second repeat on
    started = 0;
    for (int waited = 0; !started && waited < 4000; waited++) begin
      @(posedge clk_core);
      started = rte_tb_sram_pkg::word_writes >= start_writes + 16 * (second_repeat + 4);
    end
    if (!started) fail("full-block burst never passed its repeated blocks");
    window_edge = core_edge;
    window_writes = rte_tb_sram_pkg::word_writes;
    wait_core(400);
    rate = (rte_tb_sram_pkg::word_writes - window_writes) * 1000 / (core_edge - window_edge);
    if (verbose) $display("INFO full-block burst with records %0d and %0d on the block before: %0d words per 1,000 cycles",
                          first_repeat, second_repeat, rate);
    if (rate < MERGE_WORDS_PER_KCYCLE_MIN) begin
      fail($sformatf("full-block burst merges %0d words per 1,000 cycles after records %0d and %0d on the block before, bound %0d",
                     rate, first_repeat, second_repeat, MERGE_WORDS_PER_KCYCLE_MIN));
    end

    upd_idle_percent = 0;
    send_commit();
    send_commit();
    wait_quiet();
    check_blocks(row, 4);
  endtask

  task automatic test_commits();
    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;

    // back to back
    queue_random_records(40, 0, 63, 0, 6);
    send_commit();
    send_commit();
    send_commit();
    wait_quiet();

    // a COMMIT behind a full batch and another during its replay, with lookups
    // on the block that the replay writes first
    record_list.push_back(add(0, 0, 6, 24, 20'hC0000));
    for (int i = 1; i < 256; i++) record_list.push_back(random_record(0, 63, 6, 6));
    send_records();
    send_commit();
    queue_random_records(20, 0, 63, 0, 3);
    send_commit();
    send_commit();
    lookup_block_high = 0;
    wait_quiet();
    lookup_block_high = 63;
    check_blocks(0, 64);

    // empty commits until the generation wraps
    for (int i = 0; i < 257; i++) send_commit();
    wait_quiet(80000);
    queue_random_records(30, 0, 63, 0, 6);
    send_commit();
    wait_quiet();
    check_blocks(0, 64);
  endtask

  task automatic test_batch();
    lookup_block_low = 0;
    lookup_block_high = 255;
    lookup_percent = 30;

    // 256 records, then one more in its own packet
    for (int i = 0; i < 256; i++) record_list.push_back(random_record(0, 127, 0, 2));
    send_records();
    record_list.push_back(add(200, 0, 6, 8, 20'hEEEE0));
    send_records();
    record_list.push_back(make_record(1'b0, 202, 0, 7, 8, 1'b0, 28'hEEEE2));
    record_list.push_back(add(202, 0, 6, 8, 20'hEEEE3));
    send_records();
    send_status();
    send_commit();
    wait_quiet();
    check_blocks(200, 3);

    // 257 records in one packet
    for (int i = 0; i < 256; i++) record_list.push_back(random_record(0, 127, 0, 2));
    record_list.push_back(add(201, 0, 6, 8, 20'hEEEE1));
    send_records();
    send_commit();
    wait_quiet();
    check_blocks(201, 1);

    // 200 and then 100 without a commit
    queue_random_records(200, 0, 127, 0, 6);
    queue_random_records(100, 128, 199, 0, 6);
    send_status();
    send_commit();
    wait_quiet();
    check_blocks(0, 200);

    // the count starts again after a commit
    queue_random_records(1, 0, 127, 0, 6);
    send_status();
    send_commit();
    wait_quiet();
  endtask

  function automatic void send_junk_header(bit [3:0] kind, int extra, int pool = 0);
    begin_packet(kind, pool);
    for (int i = 0; i < extra; i++) packet_beats.push_back({random_word(), random_word()});
    end_packet();
  endfunction

  task automatic test_malformed();
    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 30;

    // pool size after reset
    send_status();
    wait_quiet();

    // unknown types, one beat and three
    for (int kind = 0; kind < 16; kind++) begin
      if (kind >= 1 && kind <= 4) continue;
      send_junk_header(4'(kind), 0);
      send_junk_header(4'(kind), 2);
    end

    // wrong lengths
    begin_packet(TYPE_RECORDS);
    end_packet();
    send_junk_header(TYPE_STATUS, 1);
    send_junk_header(TYPE_CONFIG, 2, 77);
    send_junk_header(TYPE_CONFIG, 1, 0);
    send_status();

    // malformed records among good ones
    record_list.push_back(add(5, 0, 0, 16, 20'h50001));
    record_list.push_back(make_record(1'b0, 5, 0, 7, 16, 1'b0, 28'h50002));
    record_list.push_back(add(5, 1, 1, 16, 20'h50003));
    record_list.push_back(add(5, 32, 6, 16, 20'h50004));
    record_list.push_back(add(5, 4, 3, 16, 20'h50005));
    record_list.push_back(add(5, 8, 0, 33, 20'h50006));
    record_list.push_back(add(5, 9, 0, 63, 20'h50007));
    record_list.push_back(remove(5, 2, 0, 40, 28'd0));
    record_list.push_back(add(5, 12, 2, 32, 20'h50008));
    send_records();
    record_list.push_back(make_record(1'b0, 6, 0, 7, 8, 1'b0, 28'h60001));
    record_list.push_back(add(6, 3, 2, 8, 20'h60002));
    send_records();

    // pool size bounds
    send_config(0);
    send_config(1);
    send_status();
    send_config(256);
    send_status();
    send_config(257);
    send_config(511);
    send_junk_header(TYPE_CONFIG, 0, 100);
    send_status();

    // dropped count saturates
    for (int i = 0; i < 300; i++) record_list.push_back(make_record(1'b0, 7, 1, 1 + i % 6, 8, 1'b0, 28'(i)));
    send_records();
    send_status();
    send_commit();
    wait_quiet();
    check_blocks(5, 3);

    // a COMMIT with an extra beat
    queue_random_records(5, 8, 9, 0, 6);
    send_junk_header(TYPE_COMMIT, 1);
    send_status();
    wait_quiet();
    check_blocks(8, 2);

    // the pool size returns to 256
    core_reset(reset_min_ns);
    send_status();
    wait_ready();
    wait_quiet();
  endtask

  task automatic test_ecc();
    longint copy0_writes;
    longint copy1_writes;
    longint flips_before;
    int slot;
    int marked;
    int check_slot;
    int slots [4];
    longint writes_before;

    lookup_block_low = 0;
    lookup_block_high = 7;
    lookup_percent = 20;

    // content in blocks 10 to 20, and the macros of the shadow copy
    copy0_writes = rte_tb_sram_pkg::word_writes_by_copy[0];
    copy1_writes = rte_tb_sram_pkg::word_writes_by_copy[1];
    for (int block = 10; block <= 20; block++) begin
      record_list.push_back(add(block, 0, 6, 8, 20'h10000 + 20'(block)));
      for (int i = 0; i < 6; i++) record_list.push_back(random_record(block, block, 0, 4));
    end
    send_records();
    wait_quiet();
    wait_core(60);
    if (rte_tb_sram_pkg::word_writes_by_copy[0] != copy0_writes || rte_tb_sram_pkg::word_writes_by_copy[1] == copy1_writes) begin
      fail($sformatf("merges into shadow copy 1 wrote %0d words to g_copy[0] and %0d to g_copy[1]",
                     rte_tb_sram_pkg::word_writes_by_copy[0] - copy0_writes,
                     rte_tb_sram_pkg::word_writes_by_copy[1] - copy1_writes));
    end
    send_commit();
    send_commit();
    wait_quiet();

    // lookup path, copy 0 active
    damage_word(0, 0, 0, 10, bits(5));
    damage_word(0, 1, 0, 10, bits(112));
    damage_word(0, 2, 0, 10, bits(119));
    damage_word(0, 3, 0, 10, bits(125));
    damage_word(0, 0, 1, 11, bits(3, 77));
    damage_word(0, 1, 1, 11, bits(100, 114));
    damage_word(0, 3, 3, 12, bits(60));
    check_blocks(10, 3);

    // a single error in every leaf position of every slice, each leaf looked up
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int leaf = 0; leaf < 4; leaf++) begin
          damage_word(model.active, slice, (leaf + slice + round) % 4, 17 + round, bits(leaf * 28 + random_below(28)));
        end
      end
      check_blocks(17 + round, 1);
    end

    // merge path, copy 1 shadow
    damage_word(1, 0, 0, 12, bits(40));
    damage_word(1, 1, 0, 12, bits(41, 90));
    damage_word(1, 2, 2, 12, bits(7, 8));
    record_list.push_back(add(12, 1, 0, 24, 20'h12001));
    record_list.push_back(add(12, 4, 2, 24, 20'h12002));
    record_list.push_back(add(12, 40, 0, 24, 20'h12003));
    record_list.push_back(add(12, 41, 0, 24, 20'h12004));
    record_list.push_back(add(12, 60, 1, 24, 20'h12005));
    record_list.push_back(add(11, 18, 0, 24, 20'h11005));
    send_records();
    send_status();
    wait_quiet();
    wait_core(60);
    record_list.push_back(add(12, 42, 0, 24, 20'h12006));
    send_records();
    send_status();
    wait_quiet();

    // the flip makes the poisoned words visible, and the replay meets the
    // damaged words of the old active copy
    send_commit();
    wait_quiet();
    check_blocks(10, 3);
    wait_core(60);
    send_status();
    send_commit();
    wait_quiet();
    check_blocks(10, 3);

    // a single error at every position of a word in every slice, and errors whose syndrome
    // lies past the last data position, all met by merges that keep the stored leaves. the
    // flip then shows what the merges wrote back.
    writes_before = rte_tb_sram_pkg::word_writes;
    for (int row = 32; row <= 62; row++) record_list.push_back(add(row, 0, 6, 20, 20'h32000 + 20'(row)));
    send_records();
    send_commit();
    wait_quiet();

    // the replay must have written the shadow copy before the faults go in, or it overwrites them
    wait_writes(writes_before + 2 * 31 * 16);
    for (int position = 0; position < 120; position++) begin
      for (int slice = 0; slice < 4; slice++) begin
        slots[slice] = arm_word_fault(1 - model.active, slice, position % 4, 32 + position / 4, bits(position));
      end
      wait_core(3);
      for (int slice = 0; slice < 4; slice++) check_landed(slots[slice]);
    end
    for (int syndrome = 120; syndrome < 128; syndrome++) begin
      damage_word(1 - model.active, syndrome % 4, (syndrome / 4) % 2, 62, beyond_last_position(syndrome));
    end
    for (int row = 32; row <= 62; row++) record_list.push_back(add(row, 0, 6, 10, 20'h62000 + 20'(row)));
    send_records();
    send_commit();
    wait_quiet();
    check_blocks(32, 31);

    // single errors in log entries, corrected in the replay, which the next flip makes active.
    // bit 26 is the static bit of a delete's replacement leaf.
    slot = damage_log(20'h1A0A1, 1'b0, bits(26));
    marked = damage_log(20'h1B0B1, 1'b0, bits(31));
    check_slot = damage_log(20'h1C0C1, 1'b0, bits(57));
    record_list.push_back(add(21, 0, 2, 20, 20'h1A0A0));
    record_list.push_back(remove(21, 0, 2, 20, {1'b1, 1'b1, 6'd20, 20'h1A0A1}));
    record_list.push_back(add(21, 16, 4, 12, 20'h1B0B1));
    record_list.push_back(add(22, 0, 6, 8, 20'h1C0C1));
    send_records();
    send_commit();
    send_commit();
    wait_quiet();
    if (rte_tb_sram_pkg::fault[slot].fired != 1 || rte_tb_sram_pkg::fault[marked].fired != 1
        || rte_tb_sram_pkg::fault[check_slot].fired != 1) begin
      fail("log entries with single errors were never written");
    end
    check_blocks(21, 2);

    // replay path through the log
    slot = damage_log(20'h13131, 1'b0, bits(2, 40));
    marked = damage_log(20'h14141, 1'b0, bits(7));
    record_list.push_back(add(13, 0, 2, 20, 20'h13131));
    record_list.push_back(add(14, 4, 2, 20, 20'h14141));
    record_list.push_back(add(15, 8, 3, 20, 20'h15151));
    send_records();
    send_commit();
    send_status();
    wait_quiet();
    if (rte_tb_sram_pkg::fault[slot].fired != 1 || rte_tb_sram_pkg::fault[marked].fired != 1) begin
      fail("log entries with the marker next hops were never written");
    end
    check_blocks(13, 3);

    // a COMMIT refused while diverged
    flips_before = flips;
    record_list.push_back(add(16, 0, 6, 12, 20'h16161));
    send_records();
    send_commit();
    send_status();
    wait_quiet();
    wait_core(200);
    if (flips != flips_before) fail("COMMIT flipped while diverged");
    check_blocks(13, 4);

    // a core reset clears diverged
    core_reset(reset_min_ns);
    send_status();
    wait_ready();
    queue_random_records(20, 10, 20, 0, 6);
    send_commit();
    wait_quiet();
    check_blocks(10, 11);

    // skipped saturates
    slot = damage_log(20'h0, 1'b1, bits(11, 12));
    for (int i = 0; i < 256; i++) record_list.push_back(random_record(10, 20, 0, 3));
    send_records();
    send_commit();
    send_status();
    wait_quiet();
    rte_tb_sram_pkg::fault[slot].armed = 0;
    model.disarm_log();

    // poisoned saturates
    core_reset(reset_min_ns);
    wait_ready();
    for (int slice = 0; slice < 4; slice++) begin
      for (int bank = 0; bank < 4; bank++) damage_word(1, slice, bank, 20, bits(9, 10));
    end
    for (int i = 0; i < 17; i++) record_list.push_back(add(20, 0, 6, 8 + i, 20'h20000 + 20'(i)));
    send_records();
    send_status();
    wait_quiet();
    send_commit();
    wait_quiet();
    check_blocks(20, 1);
  endtask

  task automatic test_stall();
    longint accepted_before;
    int choice;

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 50;
    rsp_ready_percent = 30;
    upd_idle_percent = 20;

    // mixed small packets with a slow reader
    for (int i = 0; i < 150; i++) begin
      choice = random_below(10);
      if (choice < 4) send_status();
      else if (choice == 4) send_config(random_range(1, 256));
      else if (choice < 9) queue_random_records(random_range(1, 4), 0, 63, 0, 6);
      else send_commit();
    end
    wait_quiet(100000);

    // both FIFOs fill and the input stops
    rsp_hold = 1'b1;
    upd_idle_percent = 0;
    accepted_before = beats_accepted;
    for (int i = 0; i < 40; i++) send_status();
    wait_core(400);
    if (tready_seen) fail("upd_tready high with the response path full");
    if (beats_accepted - accepted_before >= 40) fail("all beats taken with the response path stalled");
    rsp_hold = 1'b0;
    wait_quiet();

    // a record beyond the pool while a response is stalled
    send_config(16);
    wait_quiet();
    rsp_hold = 1'b1;
    send_status();
    wait_response_presented();
    record_list.push_back(add(200, 0, 0, 8, 20'h20020));
    send_records();
    send_status();
    wait_core(300);
    rsp_hold = 1'b0;
    wait_quiet();

    // long stalls
    rsp_ready_percent = 3;
    for (int i = 0; i < 40; i++) begin
      if (random_below(3) == 0) send_status();
      else queue_random_records(random_range(1, 8), 0, 63, 0, 6);
    end
    send_commit();
    wait_quiet(200000);
    rsp_ready_percent = 100;
    check_blocks(0, 64);
  endtask

  function automatic void queue_traffic(int packets);
    int choice;
    for (int i = 0; i < packets; i++) begin
      choice = random_below(10);
      if (choice < 6) queue_random_records(random_range(1, 60), 0, 63, 0, 6);
      else if (choice < 8) send_status();
      else if (choice == 8) send_config(random_range(1, 256));
      else send_commit();
    end
  endfunction

  // an uncorrectable word that the sweep has passed reads as zero until the sweep ends
  task automatic sweep_end(int slice, output int first_read);
    int bank;
    int saved;

    saved = lookup_percent;
    lookup_percent = 0;
    bank = random_below(4);
    core_reset(reset_min_ns);
    send_status();
    while (core_since_release < 128) @(posedge clk_core);
    damage_word(0, slice, bank, 0, bits(3, 77));

    sweep_last_zero = -1;
    sweep_first_read = -1;
    sweep_probe = 1'b1;
    for (int i = 0; i < 200; i++) lookup_script.push_back({8'd0, 6'(bank * 16 + slice * 4 + i % 4)});
    while (lookup_script.size() > 0) @(posedge clk_core);
    wait_core(1);
    sweep_probe = 1'b0;
    wait_core(LATENCY + 4);
    if (sweep_last_zero < 0 || sweep_first_read != sweep_last_zero + 1) begin
      fail($sformatf("slice %0d: sweep's zero up to edge %0d, first read at edge %0d after the release", slice,
                     sweep_last_zero, sweep_first_read));
    end
    first_read = sweep_first_read;
    if (verbose) $display("INFO slice %0d reads its macros from edge %0d after the release", slice, first_read);

    lookup_percent = saved;
    wait_ready();
    wait_quiet();
  endtask

  task automatic test_reset_core();
    longint accepted_before;
    int first_read [4];

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;
    rsp_ready_percent = 80;
    queue_random_records(60, 0, 63, 0, 6);
    send_commit();
    wait_quiet();

    // mid-traffic at several phases
    for (int i = 0; i < 4; i++) begin
      queue_traffic(8);
      wait_core(random_range(40, 400));
      #(random_range(0, 900) / 1000.0);
      core_reset(reset_min_ns);
      send_status();
      wait_ready();
      wait_quiet();
      queue_random_records(30, 0, 63, 0, 6);
      send_commit();
      wait_quiet();
      check_blocks(random_range(0, 62), 2);
    end

    // mid-packet, the rest of the packet is discarded
    accepted_before = beats_accepted;
    queue_random_records(100, 0, 63, 0, 6);
    send_status();
    wait_accepted(accepted_before + 41);
    core_reset(reset_min_ns);
    wait_ready();
    wait_quiet();

    // between packets, the next packet is kept
    send_status();
    wait_quiet();
    core_reset(reset_min_ns);
    send_status();
    wait_ready();
    wait_quiet();

    // the next header waits through the whole reset
    clear_of_edges();
    core_fall();
    send_status();
    #(reset_min_ns);
    clear_of_edges();
    core_rise();
    wait_ready();
    wait_quiet();

    // beat 0 stalled across the reset
    rsp_hold = 1'b1;
    send_status();
    wait_response_presented();
    wait_upd(2);
    clear_of_edges();
    core_fall();
    wait_upd(12);
    rsp_hold = 1'b0;
    #(reset_min_ns);
    clear_of_edges();
    core_rise();
    send_status();
    wait_ready();
    wait_quiet();

    // beat 1 stalled across the reset
    rsp_hold = 1'b1;
    send_status();
    wait_response_presented();
    wait_upd(2);
    rsp_hold = 1'b0;
    @(posedge clk_upd);
    rsp_hold = 1'b1;
    wait_upd(3);
    clear_of_edges();
    core_fall();
    wait_upd(12);
    rsp_hold = 1'b0;
    #(reset_min_ns);
    clear_of_edges();
    core_rise();
    send_status();
    wait_ready();
    wait_quiet();

    // every slice ends its sweep at the same edge
    for (int slice = 0; slice < 4; slice++) begin
      sweep_end(slice, first_read[slice]);
      if (first_read[slice] != first_read[0]) begin
        fail($sformatf("slice %0d reads its macros from edge %0d after a core reset, slice 0 from edge %0d", slice,
                       first_read[slice], first_read[0]));
      end
    end

    // a longer reset
    queue_traffic(4);
    wait_core(100);
    core_reset(100.0);
    send_status();
    wait_ready();
    wait_quiet();
    queue_random_records(20, 0, 63, 0, 6);
    send_commit();
    wait_quiet();
    check_blocks(0, 4);
  endtask

  task automatic test_reset_upd();
    longint accepted_before;
    int count_before;
    int cut_before;
    int taken;

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;
    rsp_ready_percent = 80;
    queue_random_records(60, 0, 63, 0, 6);
    send_commit();
    wait_quiet();

    // mid-traffic at several phases
    for (int i = 0; i < 4; i++) begin
      queue_traffic(8);
      wait_core(random_range(40, 400));
      #(random_range(0, 900) / 1000.0);
      upd_reset(reset_min_ns);
      send_status();
      wait_quiet();
      send_commit();
      wait_quiet();
      check_blocks(random_range(0, 62), 2);
    end

    // mid-packet, once the parser has the records
    count_before = model.parser.count;
    cut_before = model.parser.cut;
    accepted_before = beats_accepted;
    queue_random_records(100, 0, 63, 0, 6);
    wait_accepted(accepted_before + 41);
    upd_pause = 1'b1;
    wait_core(100);
    taken = int'(beats_accepted - accepted_before) - 1;
    upd_reset(reset_min_ns);
    upd_pause = 1'b0;
    send_status();
    wait_quiet();
    if (model.parser.count != count_before + taken || model.parser.cut != cut_before + 1) begin
      fail($sformatf("update reset after %0d records: batch %0d cut %0d, expected %0d and %0d", taken,
                     model.parser.count, model.parser.cut, count_before + taken, cut_before + 1));
    end
    send_commit();
    wait_quiet();
    check_blocks(0, 64);

    // between packets
    send_status();
    wait_quiet();
    cut_before = model.parser.cut;
    upd_reset(reset_min_ns);
    send_status();
    wait_quiet();
    if (model.parser.cut != cut_before) fail("update reset between packets counted a cut packet");

    // a stalled response is lost
    rsp_hold = 1'b1;
    send_status();
    wait_response_presented();
    wait_upd(4);
    upd_reset(reset_min_ns);
    rsp_hold = 1'b0;
    send_status();
    wait_quiet();

    // just after a COMMIT
    accepted_before = beats_accepted;
    queue_random_records(30, 0, 63, 0, 6);
    send_commit();
    wait_accepted(accepted_before + 32);
    upd_reset(reset_min_ns);
    send_status();
    wait_quiet();

    // a longer reset
    queue_traffic(4);
    wait_core(100);
    upd_reset(80.0);
    send_status();
    wait_quiet();
    send_commit();
    wait_quiet();
    check_blocks(0, 64);
  endtask

  task automatic test_reset_both();
    int mode;

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;
    rsp_ready_percent = 70;
    upd_idle_percent = 10;

    for (int i = 0; i < 8; i++) begin
      queue_traffic(random_range(4, 12));
      wait_core(random_range(100, 800));
      #(random_range(0, 1200) / 1000.0);
      mode = i % 4;
      case (mode)
        0: both_reset(reset_min_ns, 0.0);
        1: both_reset(reset_min_ns, random_range(1000, 10000) / 1000.0);
        2: core_reset(reset_min_ns);
        default: upd_reset(reset_min_ns);
      endcase
      send_status();
      wait_ready();
      wait_quiet();
      check_blocks(random_range(0, 62), 2);
    end
  endtask

  task automatic test_reset_sweep();
    longint accepted_before;

    lookup_block_low = 0;
    lookup_block_high = 63;
    lookup_percent = 100;
    rsp_ready_percent = 100;
    queue_random_records(40, 0, 63, 0, 6);
    send_commit();
    wait_quiet();

    // update reset at each offset from the first beat of a packet
    for (int step = 0; step < 40; step++) begin
      accepted_before = beats_accepted;
      queue_random_records(2, 0, 63, 0, 6);
      send_commit();
      wait (beats_accepted > accepted_before);
      #(step * 0.25);
      upd_reset(reset_min_ns);
      send_status();
      wait_quiet();
    end

    // core reset at each offset
    for (int step = 0; step < 40; step++) begin
      accepted_before = beats_accepted;
      queue_random_records(2, 0, 63, 0, 6);
      send_status();
      wait (beats_accepted > accepted_before);
      #(step * 0.25);
      core_reset(reset_min_ns);
      send_status();
      wait_ready();
      wait_quiet();
    end
    queue_random_records(20, 0, 63, 0, 6);
    send_commit();
    wait_quiet();
    check_blocks(0, 64);
  endtask

  // revision b merge rule
  function automatic bit [27:0] route(bit is_static, int plen, bit [19:0] hop);
    return {1'b1, is_static, 6'(plen), hop};
  endfunction

  task automatic test_static_add();
    int index;
    int bank;
    int base;
    int block;
    int leaf;
    int filler_bank;
    bit [19:0] hop;
    bit [27:0] expected;

    lookup_block_low = 36;
    lookup_block_high = 63;
    lookup_percent = 30;

    // single leaves stored by one batch and met by the next, in four blocks so that every
    // slice sees every case
    for (int turn = 0; turn < 4; turn++) begin
      for (int i = 0; i < 15; i++) begin
        index = (i * 5 + turn * 4) % 64;
        hop = 20'h40000 + 20'(turn * 4096 + i * 16);
        case (i)
          0, 1, 12, 14: record_list.push_back(add(36 + turn, index, 0, 24, hop, 1'b1));
          2, 3: record_list.push_back(add(36 + turn, index, 0, 24, hop));
          4, 5: record_list.push_back(add(36 + turn, index, 0, 16, hop, 1'b1));
          6: record_list.push_back(add(36 + turn, index, 0, 28, hop, 1'b1));
          7: record_list.push_back(add(36 + turn, index, 0, 28, hop));
          8: record_list.push_back(add(36 + turn, index, 0, 0, hop, 1'b1));
          9, 10: record_list.push_back(add(36 + turn, index, 0, 32, hop, 1'b1));
          11: begin
            record_list.push_back(add(36 + turn, index, 0, 24, hop));
            record_list.push_back(remove(36 + turn, index, 0, 24, {1'b0, 1'b1, 6'd24, hop + 20'd1}));
          end
          default: begin
            record_list.push_back(add(36 + turn, index, 0, 20, hop));
            record_list.push_back(remove(36 + turn, index, 0, 20, route(1'b1, 24, hop + 20'd1)));
          end
        endcase
      end
    end
    send_records();
    send_commit();
    wait_quiet();

    for (int turn = 0; turn < 4; turn++) begin
      for (int i = 0; i < 15; i++) begin
        index = (i * 5 + turn * 4) % 64;
        hop = 20'h40000 + 20'(turn * 4096 + i * 16) + 20'd8;
        case (i)
          0, 2, 4, 6, 11, 13: record_list.push_back(add(36 + turn, index, 0, 24, hop));
          1, 3, 5, 7: record_list.push_back(add(36 + turn, index, 0, 24, hop, 1'b1));
          8: record_list.push_back(add(36 + turn, index, 0, 0, hop));
          9: record_list.push_back(add(36 + turn, index, 0, 32, hop));
          10: record_list.push_back(add(36 + turn, index, 0, 32, hop, 1'b1));
          12: record_list.push_back(remove(36 + turn, index, 0, 24, route(1'b0, 12, hop)));
          default: begin
            record_list.push_back(add(36 + turn, index, 0, 24, hop));
            record_list.push_back(add(36 + turn, index, 0, 24, hop + 20'd1, 1'b1));
          end
        endcase
      end
    end
    send_records();
    send_commit();
    wait_quiet();

    for (int turn = 0; turn < 4; turn++) begin
      for (int i = 0; i < 15; i++) begin
        index = (i * 5 + turn * 4) % 64;
        hop = 20'h40000 + 20'(turn * 4096 + i * 16);
        case (i)
          0: expected = route(1'b1, 24, hop);
          1, 3, 5: expected = route(1'b1, 24, hop + 20'd8);
          2, 4, 11: expected = route(1'b0, 24, hop + 20'd8);
          6: expected = route(1'b1, 28, hop);
          7: expected = route(1'b0, 28, hop);
          8: expected = route(1'b1, 0, hop);
          9: expected = route(1'b1, 32, hop);
          10: expected = route(1'b1, 32, hop + 20'd8);
          12: expected = route(1'b0, 12, hop + 20'd8);
          13: expected = route(1'b1, 24, hop + 20'd1);
          default: expected = route(1'b1, 24, hop + 20'd9);
        endcase
        expect_leaf(36 + turn, index, expected);
      end
    end
    check_blocks(36, 4);

    // each leaf of a word in every slice, the one static leaf among plain ones and the reverse
    for (int slice = 0; slice < 4; slice++) begin
      for (leaf = 0; leaf < 4; leaf++) begin
        base = ((slice + leaf) % 4) * 16 + slice * 4;
        hop = 20'h41000 + 20'(slice * 256 + leaf * 16);
        record_list.push_back(add(41 + leaf, base, 2, 20, hop));
        record_list.push_back(add(41 + leaf, base + leaf, 0, 20, hop + 20'd1, 1'b1));
        record_list.push_back(add(45 + leaf, base, 2, 20, hop, 1'b1));
        record_list.push_back(remove(45 + leaf, base + leaf, 0, 20, route(1'b0, 20, hop + 20'd1)));
      end
    end

    // a full block of static leaves with one bank made plain
    record_list.push_back(add(49, 0, 6, 8, 20'h49000, 1'b1));
    record_list.push_back(remove(49, 16, 4, 8, route(1'b0, 8, 20'h49001)));
    send_records();
    send_commit();
    wait_quiet();

    for (int slice = 0; slice < 4; slice++) begin
      for (leaf = 0; leaf < 4; leaf++) begin
        base = ((slice + leaf) % 4) * 16 + slice * 4;
        hop = 20'h41000 + 20'(slice * 256 + leaf * 16) + 20'd8;
        record_list.push_back(add(41 + leaf, base, 2, 20, hop));
        record_list.push_back(add(45 + leaf, base, 2, 20, hop));
      end
    end
    record_list.push_back(add(49, 0, 6, 8, 20'h49008));
    send_records();
    send_commit();
    wait_quiet();

    for (int slice = 0; slice < 4; slice++) begin
      for (leaf = 0; leaf < 4; leaf++) begin
        base = ((slice + leaf) % 4) * 16 + slice * 4;
        hop = 20'h41000 + 20'(slice * 256 + leaf * 16);
        for (int k = 0; k < 4; k++) begin
          expect_leaf(41 + leaf, base + k, k == leaf ? route(1'b1, 20, hop + 20'd1) : route(1'b0, 20, hop + 20'd8));
          expect_leaf(45 + leaf, base + k, k == leaf ? route(1'b0, 20, hop + 20'd8) : route(1'b1, 20, hop));
        end
      end
    end
    for (index = 0; index < 64; index++) begin
      expect_leaf(49, index, index / 16 == 1 ? route(1'b0, 8, 20'h49008) : route(1'b1, 8, 20'h49000));
    end
    check_blocks(41, 9);

    // same-word pairs at gaps of 1 to 5 behind a full queue. the second operation must see the
    // static bit that the first one merged, not the one in the macro.
    for (int slice = 0; slice < 4; slice++) begin
      for (int gap = 1; gap <= 5; gap++) begin
        for (int variant = 0; variant < 4; variant++) begin
          block = 140 + gap * 4 + variant;
          base = ((gap + variant + slice) % 4) * 16 + slice * 4 + (gap + variant) % 4;
          hop = 20'h50000 + 20'(slice * 4096 + gap * 256 + variant * 16);
          record_list.push_back(add(block, base, 0, 20, hop, variant == 3));
        end
      end
    end
    send_records();
    send_commit();
    wait_quiet();

    for (int slice = 0; slice < 4; slice++) begin
      for (int gap = 1; gap <= 5; gap++) begin
        for (int variant = 0; variant < 4; variant++) begin
          block = 140 + gap * 4 + variant;
          bank = (gap + variant + slice) % 4;
          base = bank * 16 + slice * 4 + (gap + variant) % 4;
          hop = 20'h50000 + 20'(slice * 4096 + gap * 256 + variant * 16);
          queue_prefill(126, 4);
          case (variant)
            0, 1: record_list.push_back(add(block, base, 0, 20, hop + 20'd1, 1'b1));
            2: record_list.push_back(add(block, base, 0, 20, hop + 20'd1));
            default: record_list.push_back(remove(block, base, 0, 20, route(1'b0, 20, hop + 20'd1)));
          endcase
          for (int k = 1; k < gap; k++) begin
            filler_bank = (bank + k) % 4;
            if (filler_bank == bank) filler_bank = (bank + 1) % 4;
            record_list.push_back(add(127, filler_bank * 16 + slice * 4 + k % 4, 0, 8, hop + 20'(k)));
          end
          case (variant)
            1: record_list.push_back(add(block, base, 0, 20, hop + 20'd2, 1'b1));
            2: begin
              record_list.push_back(add(block, base, 0, 20, hop + 20'd2, 1'b1));
              record_list.push_back(add(block, base, 0, 20, hop + 20'd3));
            end
            default: record_list.push_back(add(block, base, 0, 20, hop + 20'd2));
          endcase
          send_records();
        end
      end
      send_commit();
      wait_quiet();

      // the stream's merges, then the replay's after the next flip
      for (int round = 0; round < 2; round++) begin
        for (int gap = 1; gap <= 5; gap++) begin
          for (int variant = 0; variant < 4; variant++) begin
            block = 140 + gap * 4 + variant;
            base = ((gap + variant + slice) % 4) * 16 + slice * 4 + (gap + variant) % 4;
            hop = 20'h50000 + 20'(slice * 4096 + gap * 256 + variant * 16);
            case (variant)
              0: expected = route(1'b1, 20, hop + 20'd1);
              1: expected = route(1'b1, 20, hop + 20'd2);
              2: expected = route(1'b1, 20, hop + 20'd2);
              default: expected = route(1'b0, 20, hop + 20'd2);
            endcase
            expect_leaf(block, base, expected);
          end
        end
        check_blocks(144, 20);
        if (round == 0) begin
          send_commit();
          wait_quiet();
        end
      end
    end

    // random records with two prefix lengths and random static bits
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 80; i++) record_list.push_back(stimulus.contested_record(56, 63));
      send_records();
      send_commit();
      wait_quiet();
      check_blocks(56, 8);
    end
  endtask

  // revision b pool-exceeded flag
  task automatic test_pool_exceeded();
    int pools [4];
    int pool;
    bit [15:0] sequence_seen [4];
    bit [63:0] stalled_beat;
    longint accepted_before;

    lookup_block_low = 0;
    lookup_block_high = 255;
    lookup_percent = 20;
    pools = '{1, 64, 255, 256};

    // pointers at pool size minus 1, at pool size and 255, from a clear flag each
    foreach (pools[i]) begin
      pool = pools[i];
      core_reset(reset_min_ns);
      send_config(pool);
      wait_ready();
      record_list.push_back(add(pool - 1, 4, 2, 16, 20'h60000 + 20'(pool)));
      send_records();
      sequence_seen[0] = last_sequence();
      send_status();
      sequence_seen[1] = last_sequence();
      if (pool < 256) begin
        record_list.push_back(add(pool, 8, 2, 16, 20'h61000 + 20'(pool)));
        send_records();
        sequence_seen[2] = last_sequence();
      end
      record_list.push_back(add(255, 12, 2, 16, 20'h62000 + 20'(pool)));
      send_records();
      sequence_seen[3] = last_sequence();
      send_commit();
      wait_quiet();
      expect_reserved(sequence_seen[0], 1'b0, $sformatf("pool %0d, pointer %0d", pool, pool - 1));
      expect_reserved(sequence_seen[1], 1'b0, $sformatf("pool %0d, status after pointer %0d", pool, pool - 1));
      if (pool < 256) expect_reserved(sequence_seen[2], 1'b1, $sformatf("pool %0d, pointer %0d", pool, pool));
      expect_reserved(sequence_seen[3], pool < 256, $sformatf("pool %0d, pointer 255 after the others", pool));
      check_blocks(pool - 1, 1);

      core_reset(reset_min_ns);
      send_config(pool);
      wait_ready();
      record_list.push_back(add(255, 0, 0, 16, 20'h63000 + 20'(pool)));
      send_records();
      sequence_seen[0] = last_sequence();
      wait_quiet();
      expect_reserved(sequence_seen[0], pool < 256, $sformatf("pool %0d, pointer 255 alone", pool));
    end

    // held across responses, batches, flips and a larger pool until a core reset
    core_reset(reset_min_ns);
    send_status();
    wait_ready();
    send_config(64);
    record_list.push_back(add(10, 0, 6, 8, 20'h64000));
    record_list.push_back(add(200, 0, 6, 8, 20'h64001));
    record_list.push_back(add(11, 0, 6, 8, 20'h64002));
    send_records();
    send_config(256);
    sequence_seen[0] = last_sequence();
    send_commit();
    sequence_seen[1] = last_sequence();
    queue_random_records(30, 0, 63, 0, 6);
    send_commit();
    send_status();
    sequence_seen[2] = last_sequence();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b1, "CONFIG 256 after the flag set");
    expect_reserved(sequence_seen[1], 1'b1, "COMMIT after the flag set");
    expect_reserved(sequence_seen[2], 1'b1, "STATUS two batches later");
    check_blocks(10, 2);

    // an update reset alone keeps it, a core reset clears it
    upd_reset(reset_min_ns);
    send_status();
    sequence_seen[0] = last_sequence();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b1, "update reset alone");
    core_reset(reset_min_ns);
    send_status();
    sequence_seen[0] = last_sequence();
    wait_ready();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "core reset alone");

    // both resets together
    send_config(32);
    record_list.push_back(add(32, 0, 0, 8, 20'h65000));
    send_records();
    wait_quiet();
    both_reset(reset_min_ns, 0.0);
    send_status();
    sequence_seen[0] = last_sequence();
    wait_ready();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "both resets");

    // the flag follows the pool size when the record is taken, not a later CONFIG
    record_list.push_back(add(100, 0, 2, 16, 20'h66000));
    send_records();
    send_config(50);
    sequence_seen[0] = last_sequence();
    record_list.push_back(add(49, 0, 2, 16, 20'h66001));
    send_records();
    sequence_seen[1] = last_sequence();
    record_list.push_back(add(50, 0, 2, 16, 20'h66002));
    send_records();
    sequence_seen[2] = last_sequence();
    send_commit();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "CONFIG 50 below an earlier pointer of 100");
    expect_reserved(sequence_seen[1], 1'b0, "pool 50, pointer 49");
    expect_reserved(sequence_seen[2], 1'b1, "pool 50, pointer 50");
    check_blocks(49, 2);

    // records that are dropped, malformed or past a full batch, are not taken for the batch
    core_reset(reset_min_ns);
    send_config(1);
    wait_ready();
    record_list.push_back(make_record(1'b0, 201, 1, 1, 8, 1'b0, 28'h67101));
    record_list.push_back(make_record(1'b0, 202, 0, 7, 8, 1'b0, 28'h67102));
    record_list.push_back(make_record(1'b0, 203, 0, 0, 40, 1'b0, 28'h67103));
    send_records();
    sequence_seen[0] = last_sequence();
    for (int i = 0; i < 256; i++) record_list.push_back(add(0, i % 64, 0, 8 + i % 24, 20'h67000 + 20'(i)));
    send_records();
    record_list.push_back(add(200, 0, 6, 8, 20'h67100));
    send_records();
    sequence_seen[1] = last_sequence();
    send_commit();
    sequence_seen[2] = last_sequence();
    record_list.push_back(add(1, 0, 0, 8, 20'h67104));
    send_records();
    sequence_seen[3] = last_sequence();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "malformed records beyond the pool");
    expect_reserved(sequence_seen[1], 1'b0, "pointer 200 past a full batch");
    expect_reserved(sequence_seen[2], 1'b0, "COMMIT of the full batch");
    expect_reserved(sequence_seen[3], 1'b1, "pool 1, pointer 1 in the next batch");
    check_blocks(0, 2);

    // responses already built keep their bit while the flag sets behind a stalled beat 0
    core_reset(reset_min_ns);
    send_config(16);
    wait_ready();
    wait_quiet();
    rsp_hold = 1'b1;
    send_status();
    sequence_seen[0] = last_sequence();
    wait_response_presented();
    stalled_beat = rsp_data_seen;
    send_status();
    sequence_seen[1] = last_sequence();
    accepted_before = beats_accepted;
    record_list.push_back(add(16, 0, 0, 8, 20'h68000));
    send_records();
    sequence_seen[2] = last_sequence();
    send_status();
    sequence_seen[3] = last_sequence();
    wait_accepted(accepted_before + 3);
    wait_core(300);
    if (!rsp_tvalid || rsp_tdata !== stalled_beat || rsp_tlast !== 1'b0) begin
      fail($sformatf("stalled beat 0 %h changed to valid %b data %h last %b while the flag set", stalled_beat,
                     rsp_tvalid, rsp_tdata, rsp_tlast));
    end
    rsp_hold = 1'b0;
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "STATUS stalled at beat 0 while the flag set");
    expect_reserved(sequence_seen[1], 1'b0, "STATUS built before the record");
    expect_reserved(sequence_seen[2], 1'b1, "RECORDS that set the flag");
    expect_reserved(sequence_seen[3], 1'b1, "STATUS after the flag set");

    // and behind a stalled beat 1
    core_reset(reset_min_ns);
    send_config(16);
    wait_ready();
    wait_quiet();
    rsp_hold = 1'b1;
    send_status();
    sequence_seen[0] = last_sequence();
    wait_response_presented();
    wait_upd(2);
    rsp_hold = 1'b0;
    @(posedge clk_upd);
    rsp_hold = 1'b1;
    wait_upd(3);
    stalled_beat = rsp_data_seen;
    accepted_before = beats_accepted;
    record_list.push_back(add(17, 0, 0, 8, 20'h69000));
    send_records();
    sequence_seen[1] = last_sequence();
    wait_accepted(accepted_before + 2);
    wait_core(300);
    if (!rsp_tvalid || rsp_tdata !== stalled_beat || rsp_tlast !== 1'b1) begin
      fail($sformatf("stalled beat 1 %h changed to valid %b data %h last %b while the flag set", stalled_beat,
                     rsp_tvalid, rsp_tdata, rsp_tlast));
    end
    rsp_hold = 1'b0;
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b0, "STATUS stalled at beat 1 while the flag set");
    expect_reserved(sequence_seen[1], 1'b1, "RECORDS after the stalled STATUS");

    // records taken before an update reset cut their packet still set it
    core_reset(reset_min_ns);
    send_config(64);
    wait_ready();
    wait_quiet();
    accepted_before = beats_accepted;
    record_list.push_back(add(64, 0, 6, 8, 20'h6A000));
    for (int i = 1; i < 100; i++) record_list.push_back(random_record(0, 63, 0, 6));
    send_records();
    wait_accepted(accepted_before + 41);
    upd_pause = 1'b1;
    wait_core(100);
    upd_reset(reset_min_ns);
    upd_pause = 1'b0;
    send_status();
    sequence_seen[0] = last_sequence();
    wait_quiet();
    expect_reserved(sequence_seen[0], 1'b1, "STATUS after a cut packet that held pointer 64");
    send_commit();
    wait_quiet();
    check_blocks(63, 2);
  endtask

  // figures and verdict
  task automatic finish_run();
    wait_quiet();
    lookup_percent = 0;
    lookup_script.delete();
    wait_core(2 * LATENCY + 2);
    if (model.flip_waiting(-1)) fail("a COMMIT never flipped");
    if (results > 0) $display("FIGURE lookup_latency %0d", latency_high);
    $display("INFO %0d lookups, %0d results, %0d flips, %0d beats in, %0d responses checked, %0d core cycles",
             requests, results, flips, beats_accepted, model.responses_checked, core_edge);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  initial begin
    real limit_us;

    rte_tb_sram_pkg::clear();
    model = new(REVISION_B);
    stimulus = new(1);
    header_stimulus = new(2);
    judging = 1'b0;
    lookup_percent = 0;
    lookup_block_low = 0;
    lookup_block_high = 255;
    lookup_script.delete();
    next_tag = '0;
    request_valid = 1'b0;
    outstanding.delete();
    core_edge = 0;
    core_since_release = -1;
    latency_high = 0;
    requests = 0;
    results = 0;
    flips = 0;
    sweep_probe = 1'b0;
    sweep_last_zero = -1;
    sweep_first_read = -1;
    send_queue.delete();
    beat_presented = 1'b0;
    in_packet = 1'b0;
    upd_pause = 1'b0;
    upd_idle_percent = 0;
    rsp_ready_percent = 100;
    rsp_hold = 1'b0;
    rsp_ready_driven = 1'b0;
    tready_seen = 1'b0;
    rsp_valid_seen = 1'b0;
    rsp_last_seen = 1'b0;
    rsp_data_seen = '0;
    upd_fell = 1'b0;
    rsp_mid = 1'b0;
    upd_edge = 0;
    beats_accepted = 0;
    responses = 0;
    upd_since_release = -1;
    upd_release_check = 1'b0;
    upd_since_core_fall = 0;
    core_ready_seen = 1'b0;
    awaiting_ready = 1'b0;
    ready_bound_valid = 1'b0;
    core_release_time = 0.0;
    must_finish = 1'b0;
    finish_wait = 0;
    sequence_number = 16'h0100;
    reserved_seen.delete();
    written_leaf.delete();
    packet_beats.delete();
    record_list.delete();

    clk_core = 1'b0;
    clk_upd = 1'b0;
    // the resets fall just after time zero, so that their asynchronous clears act on a random start state
    rst_core_n = 1'b1;
    rst_upd_n = 1'b1;
    lk_req_valid = 1'b0;
    lk_req_block = '0;
    lk_req_index = '0;
    lk_req_tag = '0;
    upd_tvalid = 1'b0;
    upd_tdata = '0;
    upd_tlast = 1'b0;
    rsp_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    stimulus = new(seed);
    header_stimulus = new(seed + 32'h5EED);
    core_period_ps = int'(period_ns * 1000.0);
    upd_period_ps = int'(UPD_PERIOD_NS * 1000.0);
    core_start_ns = 0.5;
    upd_start_ns = 0.5 + 0.313;
    reset_min_ns = 25.0;
    if (27.0 * core_period_ps / 1000.0 > reset_min_ns) reset_min_ns = 27.0 * core_period_ps / 1000.0;
    if (20.0 * UPD_PERIOD_NS > reset_min_ns) reset_min_ns = 20.0 * UPD_PERIOD_NS;
    limit_us = test_limit_us(test_name);
    $display("INFO test %s seed %0d clk_core %0d ps clk_upd %0d ps revision %s", test_name, seed, core_period_ps,
             upd_period_ps, REVISION_B ? "B" : "A");

    fork
      run_core_clock();
      run_upd_clock();
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // power-up reset of both domains
    #(0.1);
    rst_core_n = 1'b0;
    rst_upd_n = 1'b0;
    #(11.9);
    judging = 1'b1;
    #(reset_min_ns);
    clear_of_edges();
    core_rise();
    upd_rise();
    wait_ready();

    run_test(test_name);
    finish_run();
  end

endmodule
