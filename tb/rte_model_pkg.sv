`timescale 1ns/1ps

package rte_model_pkg;

  localparam bit [3:0] TYPE_RECORDS = 4'd1;
  localparam bit [3:0] TYPE_COMMIT = 4'd2;
  localparam bit [3:0] TYPE_CONFIG = 4'd3;
  localparam bit [3:0] TYPE_STATUS = 4'd4;

  localparam bit [3:0] STATUS_OK = 4'd0;
  localparam bit [3:0] STATUS_TYPE = 4'd1;
  localparam bit [3:0] STATUS_LENGTH = 4'd2;
  localparam bit [3:0] STATUS_DIVERGED = 4'd3;
  localparam bit [3:0] STATUS_OVERFLOW = 4'd4;
  localparam bit [3:0] STATUS_RECORD = 4'd5;
  localparam bit [3:0] STATUS_CONFIG = 4'd6;

  localparam int BATCH_MAX = 256;
  localparam int LOG_FAULTS = 4;

  localparam int OP_RECORD = 0;
  localparam int OP_FLIP = 1;
  localparam int OP_REPLAY = 2;

  typedef enum int {CLEAN, FIXED, BROKEN} outcome_t;

  // table updates in the order the slices make them
  typedef struct {
    int        kind;
    bit [63:0] record;
    int        packet;
    int        gen;
  } op_t;

  // parser, batch, log and registers
  typedef struct {
    int        count;
    bit [63:0] batch [BATCH_MAX];
    bit [59:0] damage [BATCH_MAX];
    int        dropped;
    int        cut;
    int        skipped;
    bit        diverged;
    bit        pool_exceeded;
    int        pool;
    int        gen;
    bit        log_armed [LOG_FAULTS];
    bit        log_every [LOG_FAULTS];
    bit [19:0] log_marker [LOG_FAULTS];
    bit [59:0] log_mask [LOG_FAULTS];
  } parser_t;

  typedef struct {
    int first;
    int beats;
    bit complete;
    int packet;
  } packet_t;

  typedef struct {
    bit [63:0] beat0;
    bit [63:0] beat1;
    int        packet;
    int        flip_packet;
    bit        optional;
    bit        flips;
  } response_t;

  function automatic bit [63:0] make_record(bit op, int block, int base, int span, int plen, bit is_static, bit [27:0] leaf);
    bit [63:0] record;
    record = '0;
    record[52] = op;
    record[51:44] = 8'(block);
    record[43:38] = 6'(base);
    record[37:35] = 3'(span);
    record[34:29] = 6'(plen);
    record[28] = is_static;
    record[27:0] = leaf;
    return record;
  endfunction

  class rte_model;

    int     errors;
    longint cycle;
    bit     revision_b;

    bit [111:0] word_select [7];
    bit [52:0]  entry_select [6];
    int         word_bit_at [128];
    int         entry_bit_at [64];

    // both copies, by copy, slice, bank and row
    bit [119:0] table_word [2][4][4][256];
    int         active;
    int         active_gen;
    int         poison_packet [$];
    bit         poison_replay [$];
    op_t        ops [$];

    parser_t    parser;
    int         last_flip_packet;

    // update side of the stream
    bit [63:0]  stream_data [$];
    bit         mid_packet;
    bit         discarding;
    bit         core_down;
    int         assembling_first;
    int         assembling_beats;
    int         packet_count;
    packet_t    pending [$];
    packet_t    region [$];
    response_t  expected [$];
    int         responses_checked;

    function new(bit revision_b = 1'b0);
      this.revision_b = revision_b;
      errors = 0;
      cycle = 0;
      build_codes();
      mid_packet = 0;
      discarding = 0;
      core_down = 1;
      assembling_first = 0;
      assembling_beats = 0;
      packet_count = 0;
      responses_checked = 0;
      for (int i = 0; i < LOG_FAULTS; i++) begin
        parser.log_armed[i] = 0;
        parser.log_every[i] = 0;
        parser.log_marker[i] = '0;
        parser.log_mask[i] = '0;
      end
      reset_parser();
      clear_tables();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // codes
    function void build_codes();
      int position;
      for (int s = 0; s < 128; s++) word_bit_at[s] = -1;
      for (int s = 0; s < 64; s++) entry_bit_at[s] = -1;
      for (int j = 0; j < 7; j++) word_select[j] = '0;
      for (int j = 0; j < 6; j++) entry_select[j] = '0;
      position = 2;
      for (int i = 0; i < 112; i++) begin
        position++;
        if ((position & (position - 1)) == 0) position++;
        word_bit_at[position] = i;
        for (int j = 0; j < 7; j++) begin
          if (position[j]) word_select[j][i] = 1'b1;
        end
        if (i < 53) begin
          entry_bit_at[position] = i;
          for (int j = 0; j < 6; j++) begin
            if (position[j]) entry_select[j][i] = 1'b1;
          end
        end
      end
    endfunction

    function bit [7:0] word_check(bit [111:0] data);
      bit [6:0] hamming;
      for (int j = 0; j < 7; j++) hamming[j] = ^(data & word_select[j]);
      return {(^data) ^ (^hamming), hamming};
    endfunction

    function bit [6:0] entry_check(bit [52:0] data);
      bit [5:0] hamming;
      for (int j = 0; j < 6; j++) hamming[j] = ^(data & entry_select[j]);
      return {(^data) ^ (^hamming), hamming};
    endfunction

    function outcome_t word_decode(bit [119:0] stored, output bit [111:0] data);
      bit [7:0] check;
      int syndrome;
      data = stored[111:0];
      check = word_check(data);
      syndrome = int'(check[6:0] ^ stored[118:112]);
      if (!(^stored)) return syndrome == 0 ? CLEAN : BROKEN;
      if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return FIXED;
      if (word_bit_at[syndrome] < 0) return BROKEN;
      data[word_bit_at[syndrome]] = ~data[word_bit_at[syndrome]];
      return FIXED;
    endfunction

    function outcome_t entry_decode(bit [59:0] stored, output bit [52:0] data);
      bit [6:0] check;
      int syndrome;
      data = stored[52:0];
      check = entry_check(data);
      syndrome = int'(check[5:0] ^ stored[58:53]);
      if (!(^stored)) return syndrome == 0 ? CLEAN : BROKEN;
      if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return FIXED;
      if (entry_bit_at[syndrome] < 0) return BROKEN;
      data[entry_bit_at[syndrome]] = ~data[entry_bit_at[syndrome]];
      return FIXED;
    endfunction

    // records
    function bit malformed(bit [63:0] record);
      int span;
      int base;
      span = int'(record[37:35]);
      base = int'(record[43:38]);
      if (span == 7) return 1;
      if ((base & ((1 << span) - 1)) != 0) return 1;
      return record[34:29] > 6'd32;
    endfunction

    function bit [27:0] merge_leaf(bit [27:0] stored, bit [63:0] record);
      bit shorter;
      bit equal;
      bit equal_add;
      shorter = !stored[27] || stored[25:20] < record[34:29];
      equal = stored[27] && stored[25:20] == record[34:29];

      // revision b keeps a static route against an equal-length add that is not static
      equal_add = equal && !(revision_b && stored[26] && !record[28]);
      if (!record[52]) return (shorter || equal_add) ? {1'b1, record[28], record[34:29], record[19:0]} : stored;
      return equal ? record[27:0] : stored;
    endfunction

    // tables
    function void clear_tables();
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 4; s++)
          for (int b = 0; b < 4; b++)
            for (int r = 0; r < 256; r++)
              table_word[c][s][b][r] = '0;
      active = 0;
      active_gen = 0;
      poison_packet.delete();
      poison_replay.delete();
    endfunction

    function void merge_word(int copy, int slice, int bank, int row, bit [3:0] leaves, bit [63:0] record,
                             int packet, bit replay);
      bit [111:0] data;
      outcome_t outcome;
      outcome = word_decode(table_word[copy][slice][bank][row], data);
      if (outcome == BROKEN) begin
        table_word[copy][slice][bank][row] = {word_check(data) ^ 8'h03, data};
        poison_packet.push_back(packet);
        poison_replay.push_back(replay);
        return;
      end
      for (int leaf = 0; leaf < 4; leaf++) begin
        if (leaves[leaf]) data[leaf * 28 +: 28] = merge_leaf(data[leaf * 28 +: 28], record);
      end
      table_word[copy][slice][bank][row] = {word_check(data), data};
    endfunction

    function void apply_record(bit [63:0] record, int copy, int packet, bit replay);
      bit [3:0] leaves [4][4];
      int base;
      int size;
      int row;
      base = int'(record[43:38]);
      size = 1 << int'(record[37:35]);
      row = int'(record[51:44]);
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 4; b++)
          leaves[s][b] = '0;
      for (int index = base; index < base + size; index++) begin
        leaves[(index >> 2) & 3][(index >> 4) & 3][index & 3] = 1'b1;
      end
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 4; b++)
          if (leaves[s][b] != 0) merge_word(copy, s, b, row, leaves[s][b], record, packet, replay);
    endfunction

    function void lookup(int block, int index, output bit [27:0] leaf, output bit err, output int gen);
      bit [111:0] data;
      outcome_t outcome;
      outcome = word_decode(table_word[active][(index >> 2) & 3][(index >> 4) & 3][block], data);
      gen = active_gen;
      err = outcome == BROKEN;
      leaf = err ? 28'd0 : data[(index & 3) * 28 +: 28];
    endfunction

    function void damage_word(int copy, int slice, int bank, int row, bit [127:0] mask);
      table_word[copy][slice][bank][row] = table_word[copy][slice][bank][row] ^ mask[119:0];
    endfunction

    function bit [27:0] leaf_in(int copy, int block, int index);
      return table_word[copy][(index >> 2) & 3][(index >> 4) & 3][block][(index & 3) * 28 +: 28];
    endfunction

    // a flip waits at the head of the queue for flip_valid
    function void run_ops();
      op_t op;
      while (ops.size() > 0 && ops[0].kind != OP_FLIP) begin
        op = ops.pop_front();
        apply_record(op.record, 1 - active, op.packet, op.kind == OP_REPLAY);
      end
    endfunction

    function bit flip_waiting(int packet);
      foreach (ops[i]) begin
        if (ops[i].kind == OP_FLIP && (packet < 0 || ops[i].packet == packet)) return 1;
      end
      return 0;
    endfunction

    // parser
    function int saturate(int value);
      return value > 255 ? 255 : value;
    endfunction

    function void reset_parser();
      parser.count = 0;
      parser.dropped = 0;
      parser.cut = 0;
      parser.skipped = 0;
      parser.diverged = 0;
      parser.pool_exceeded = 0;
      parser.pool = 256;
      parser.gen = 0;
      last_flip_packet = -1;
    endfunction

    // log writes that will be damaged, mirrored from the SRAM fault
    function void damage_log(bit [19:0] marker, bit every, bit [59:0] mask);
      for (int i = 0; i < LOG_FAULTS; i++) begin
        if (!parser.log_armed[i]) begin
          parser.log_armed[i] = 1;
          parser.log_every[i] = every;
          parser.log_marker[i] = marker;
          parser.log_mask[i] = mask;
          return;
        end
      end
      fail("bench: no free log fault");
    endfunction

    function void disarm_log();
      for (int i = 0; i < LOG_FAULTS; i++) parser.log_armed[i] = 0;
    endfunction

    // 0 logged, 1 malformed, 2 beyond the batch
    function int take_record(ref parser_t p, input bit [63:0] record, input int packet, input bit real_run);
      op_t op;
      if (malformed(record)) begin
        p.dropped++;
        return 1;
      end
      if (p.count == BATCH_MAX) begin
        p.dropped++;
        return 2;
      end
      if (int'(record[51:44]) >= p.pool) p.pool_exceeded = 1;
      p.batch[p.count] = record;
      p.damage[p.count] = '0;
      for (int i = 0; i < LOG_FAULTS; i++) begin
        if (p.log_armed[i] && (p.log_every[i] || record[19:0] == p.log_marker[i])) begin
          p.damage[p.count] = p.damage[p.count] ^ p.log_mask[i];
          if (!p.log_every[i]) p.log_armed[i] = 0;
        end
      end
      p.count++;
      if (real_run) begin
        op.kind = OP_RECORD;
        op.record = record;
        op.packet = packet;
        op.gen = 0;
        ops.push_back(op);
      end
      return 0;
    endfunction

    // one packet through the parser; returns 1 with the response when the packet is complete
    function bit process_packet(ref parser_t p, input int first, input int beats, input bit complete,
                                input int packet, input bit real_run,
                                output bit [63:0] beat0, output bit [63:0] beat1, output bit flips);
      bit [63:0] header;
      bit [3:0] kind;
      bit [3:0] status;
      bit extra;
      bit overflow;
      bit bad_record;
      bit pool_good;
      int shown_count;
      int outcome;
      op_t op;
      bit [59:0] entry;
      bit [52:0] replayed;

      header = stream_data[first];
      kind = header[63:60];
      flips = 0;
      beat0 = '0;
      beat1 = '0;

      // cut by an update reset
      if (!complete) begin
        if (kind == TYPE_RECORDS) begin
          for (int b = 1; b < beats; b++) void'(take_record(p, stream_data[first + b], packet, real_run));
        end
        p.cut++;
        return 0;
      end

      extra = beats > 1;
      status = STATUS_OK;
      shown_count = -1;
      case (kind)
        TYPE_RECORDS: begin
          overflow = 0;
          bad_record = 0;
          for (int b = 1; b < beats; b++) begin
            outcome = take_record(p, stream_data[first + b], packet, real_run);
            if (outcome == 1) bad_record = 1;
            if (outcome == 2) overflow = 1;
          end
          if (!extra) status = STATUS_LENGTH;
          else if (overflow) status = STATUS_OVERFLOW;
          else if (bad_record) status = STATUS_RECORD;
        end
        TYPE_COMMIT: begin
          if (p.diverged) begin
            status = extra ? STATUS_LENGTH : STATUS_DIVERGED;
          end else begin
            status = extra ? STATUS_LENGTH : STATUS_OK;
            flips = 1;
            p.gen = (p.gen + 1) % 256;
            shown_count = p.count;
            if (real_run) begin
              op.kind = OP_FLIP;
              op.record = '0;
              op.packet = packet;
              op.gen = p.gen;
              ops.push_back(op);
            end
          end
        end
        TYPE_CONFIG: begin
          pool_good = header[8:0] >= 9'd1 && header[8:0] <= 9'd256;
          if (pool_good) p.pool = int'(header[8:0]);
          status = extra ? STATUS_LENGTH : pool_good ? STATUS_OK : STATUS_CONFIG;
        end
        TYPE_STATUS: begin
          status = extra ? STATUS_LENGTH : STATUS_OK;
        end
        default: begin
          status = STATUS_TYPE;
        end
      endcase

      if (shown_count < 0) shown_count = p.count;
      beat0[63:60] = kind;
      beat0[59:44] = header[59:44];
      beat0[43:40] = status;
      beat0[39:32] = 8'(p.gen);
      beat0[31:23] = 9'(shown_count);
      beat0[22] = revision_b && p.pool_exceeded;
      beat1[63:56] = 8'(saturate(p.cut));
      beat1[55:48] = 8'(saturate(p.skipped));
      beat1[39:32] = 8'(saturate(p.dropped));
      beat1[31] = p.diverged;
      beat1[8:0] = 9'(p.pool);

      // replay of the committed log, after the response is built
      if (flips) begin
        for (int i = 0; i < p.count; i++) begin
          entry = {entry_check(p.batch[i][52:0]), p.batch[i][52:0]} ^ p.damage[i];
          if (entry_decode(entry, replayed) == BROKEN) begin
            p.skipped++;
            p.diverged = 1;
          end else if (real_run) begin
            op.kind = OP_REPLAY;
            op.record = {11'b0, replayed};
            op.packet = packet;
            op.gen = 0;
            ops.push_back(op);
          end
        end
        p.count = 0;
      end
      return 1;
    endfunction

    // stream beats as the update side takes them
    function void stream_beat(bit [63:0] data, bit last);
      packet_t packet;
      mid_packet = !last;
      if (core_down) return;
      if (discarding) begin
        if (last) discarding = 0;
        return;
      end
      if (assembling_beats == 0) assembling_first = stream_data.size();
      stream_data.push_back(data);
      assembling_beats++;
      if (last) begin
        packet.first = assembling_first;
        packet.beats = assembling_beats;
        packet.complete = 1;
        packet.packet = packet_count++;
        pending.push_back(packet);
        assembling_beats = 0;
      end
    endfunction

    function void take_packet(packet_t packet, bit optional);
      response_t response;
      bit [63:0] beat0;
      bit [63:0] beat1;
      bit flips;
      if (process_packet(parser, packet.first, packet.beats, packet.complete, packet.packet, 1, beat0, beat1, flips)) begin
        if (flips) last_flip_packet = packet.packet;
        response.beat0 = beat0;
        response.beat1 = beat1;
        response.packet = packet.packet;
        response.flip_packet = last_flip_packet;
        response.optional = optional;
        response.flips = flips;
        expected.push_back(response);
      end
      run_ops();
    endfunction

    function bit region_has_commit();
      foreach (region[i]) begin
        if (region[i].complete && stream_data[region[i].first][63:60] == TYPE_COMMIT) return 1;
      end
      return 0;
    endfunction

    // packets up to the flipping COMMIT were all taken
    function void flip_seen(int gen);
      while (!(ops.size() > 0 && ops[0].kind == OP_FLIP)) begin
        if (region_has_commit()) begin
          take_packet(region.pop_front(), 1);
        end else if (region.size() > 0) begin
          fail("flip while the outcome of an update reset is still open");
          return;
        end else if (pending.size() > 0) begin
          take_packet(pending.pop_front(), 0);
        end else begin
          fail($sformatf("flip to generation %0d without a COMMIT", gen));
          return;
        end
      end
      if (ops[0].gen != gen) fail($sformatf("flip_gen %0d, expected %0d", gen, ops[0].gen));
      active = 1 - active;
      active_gen = ops[0].gen;
      void'(ops.pop_front());
      run_ops();
    endfunction

    // the poisoned count depends on when the slices write, so it is held to bounds
    function void check_response(response_t e, bit [63:0] beat0, bit [63:0] beat1);
      bit [63:0] mask;
      int low;
      int high;
      int poisoned;
      mask = 64'hFFFF_00FF_FFFF_FFFF;
      responses_checked++;
      if (e.flips && flip_waiting(e.packet)) fail($sformatf("COMMIT seq %h answered before its flip", beat0[59:44]));
      if (beat0 !== e.beat0 || (beat1 & mask) !== (e.beat1 & mask)) begin
        fail($sformatf("response seq %h: got %h %h, expected %h %h (poisoned field not compared)",
                       beat0[59:44], beat0, beat1, e.beat0, e.beat1));
      end
      if (e.optional) return;
      low = 0;
      high = 0;
      foreach (poison_packet[i]) begin
        if ((!poison_replay[i] && poison_packet[i] <= e.packet) || (poison_replay[i] && poison_packet[i] < e.packet)) high++;
        if (e.flip_packet >= 0 && poison_packet[i] < e.flip_packet) low++;
      end
      poisoned = int'(beat1[47:40]);
      if (poisoned < saturate(low) || poisoned > saturate(high)) begin
        fail($sformatf("response seq %h: poisoned %0d, expected %0d to %0d", beat0[59:44], poisoned,
                       saturate(low), saturate(high)));
      end
    endfunction

    // the prefix of the open beats that the parser took before an update reset
    function void resolve_region(bit [63:0] beat0, bit [63:0] beat1);
      parser_t trial;
      bit [63:0] predicted0;
      bit [63:0] predicted1;
      bit [63:0] mask;
      bit flips;
      bit possible;
      int total;
      int left;
      int take;
      int found;
      packet_t packet;

      mask = 64'hFFFF_00FF_FFFF_FFFF;
      total = 0;
      foreach (region[i]) total += region[i].beats;
      found = -1;
      if (pending.size() == 0) begin
        fail($sformatf("response seq %h with no packet outstanding", beat0[59:44]));
        return;
      end
      for (int prefix = 0; prefix <= total && found < 0; prefix++) begin
        trial = parser;
        possible = 1;
        left = prefix;
        foreach (region[i]) begin
          if (left == 0) break;
          take = left < region[i].beats ? left : region[i].beats;
          void'(process_packet(trial, region[i].first, take, region[i].complete && take == region[i].beats,
                               -1, 0, predicted0, predicted1, flips));
          if (flips) possible = 0;
          left -= take;
        end
        if (!possible) continue;
        packet = pending[0];
        if (!process_packet(trial, packet.first, packet.beats, 1, -1, 0, predicted0, predicted1, flips)) continue;
        if (predicted0 == beat0 && (predicted1 & mask) == (beat1 & mask)) found = prefix;
      end
      if (found < 0) begin
        fail($sformatf("response seq %h %h %h fits no outcome of the update reset", beat0[59:44], beat0, beat1));
        region.delete();
        return;
      end
      left = found;
      foreach (region[i]) begin
        if (left == 0) break;
        take = left < region[i].beats ? left : region[i].beats;
        void'(process_packet(parser, region[i].first, take, region[i].complete && take == region[i].beats,
                             region[i].packet, 1, predicted0, predicted1, flips));
        left -= take;
      end
      region.delete();
      run_ops();
    endfunction

    function void response_seen(bit [63:0] beat0, bit [63:0] beat1);
      int match;
      forever begin
        if (expected.size() > 0) begin
          if (expected[0].beat0[63:44] == beat0[63:44]) begin
            check_response(expected[0], beat0, beat1);
            void'(expected.pop_front());
            return;
          end
          if (expected[0].optional) begin
            void'(expected.pop_front());
            continue;
          end
          fail($sformatf("response %h %h, expected type and seq %h", beat0, beat1, expected[0].beat0[63:44]));
          void'(expected.pop_front());
          return;
        end
        if (region.size() > 0) begin
          match = -1;
          foreach (region[i]) begin
            if (match < 0 && region[i].complete && stream_data[region[i].first][63:44] == beat0[63:44]) match = i;
          end
          if (match >= 0) begin
            for (int i = 0; i <= match; i++) take_packet(region.pop_front(), i < match);
          end else begin
            resolve_region(beat0, beat1);
          end
          continue;
        end
        if (pending.size() > 0) begin
          take_packet(pending.pop_front(), 0);
          continue;
        end
        fail($sformatf("response %h %h with no packet outstanding", beat0, beat1));
        return;
      end
    endfunction

    // resets
    function void core_reset();
      while (pending.size() > 0) take_packet(pending.pop_front(), 1);
      foreach (expected[i]) expected[i].optional = 1;
      region.delete();
      assembling_beats = 0;
      reset_parser();
      clear_tables();
      ops.delete();
      core_down = 1;
    endfunction

    function void core_release();
      core_down = 0;
      discarding = mid_packet;
    endfunction

    function void upd_reset();
      packet_t packet;
      foreach (expected[i]) expected[i].optional = 1;
      if (region.size() > 0) fail("bench: update reset while the previous one is unresolved");
      while (pending.size() > 0) region.push_back(pending.pop_front());
      if (assembling_beats > 0) begin
        packet.first = assembling_first;
        packet.beats = assembling_beats;
        packet.complete = 0;
        packet.packet = packet_count++;
        region.push_back(packet);
      end
      assembling_beats = 0;
      mid_packet = 0;
      discarding = 0;
    endfunction

    function bit quiet();
      if (pending.size() > 0 || region.size() > 0 || assembling_beats > 0 || ops.size() > 0) return 0;
      foreach (expected[i]) begin
        if (!expected[i].optional) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
