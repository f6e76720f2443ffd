package rte_pkg;

  // sizes
  localparam int unsigned CMD_QUEUE_DEPTH = 24;
  localparam int unsigned FLIP_DRAIN_CYCLES = 4;
  localparam int unsigned BATCH_MAX = 256;
  localparam int unsigned LEAF_BITS = 28;
  localparam int unsigned WORD_DATA_BITS = 112;
  localparam int unsigned RECORD_BITS = 53;

  // leaf fields
  localparam int unsigned LEAF_VALID = 27;
  localparam int unsigned LEAF_STATIC = 26;
  localparam int unsigned LEAF_PLEN_LSB = 20;

  // record fields
  localparam int unsigned REC_OP = 52;
  localparam int unsigned REC_BLOCK_LSB = 44;
  localparam int unsigned REC_BASE_LSB = 38;
  localparam int unsigned REC_SPAN_LSB = 35;
  localparam int unsigned REC_PLEN_LSB = 29;
  localparam int unsigned REC_STATIC = 28;

  // packet types
  localparam logic [3:0] TYPE_RECORDS = 4'd1;
  localparam logic [3:0] TYPE_COMMIT = 4'd2;
  localparam logic [3:0] TYPE_CONFIG = 4'd3;
  localparam logic [3:0] TYPE_STATUS = 4'd4;

  // response status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_TYPE = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_DIVERGED = 4'd3;
  localparam logic [3:0] STATUS_OVERFLOW = 4'd4;
  localparam logic [3:0] STATUS_RECORD = 4'd5;
  localparam logic [3:0] STATUS_CONFIG = 4'd6;

  // word code: 112 data bits, 7 hamming bits, overall parity
  function automatic logic [6:0] word_hamming(input logic [111:0] data);
    logic [6:0] check;
    int unsigned position;
    check = '0;
    position = 2;
    for (int i = 0; i < 112; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) position = position + 1;
      for (int j = 0; j < 7; j++) begin
        if (position[j]) check[j] = check[j] ^ data[i];
      end
    end
    return check;
  endfunction

  function automatic logic [7:0] word_check(input logic [111:0] data);
    logic [6:0] hamming;
    hamming = word_hamming(data);
    return {^{data, hamming}, hamming};
  endfunction

  // {parity, syndrome} of a stored word
  function automatic logic [7:0] word_syndrome(input logic [119:0] word);
    logic [6:0] syndrome;
    syndrome = word_hamming(word[111:0]) ^ word[118:112];
    return {^word, syndrome};
  endfunction

  function automatic logic [111:0] word_correct(input logic [111:0] data, input logic [7:0] syndrome);
    logic [111:0] fixed;
    int unsigned position;
    fixed = data;
    position = 2;
    for (int i = 0; i < 112; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) position = position + 1;
      if (syndrome[7] && syndrome[6:0] == position[6:0]) fixed[i] = ~data[i];
    end
    return fixed;
  endfunction

  // p = 0 with s != 0, or p = 1 with s beyond the last data position
  function automatic logic word_uncorrectable(input logic [7:0] syndrome);
    logic [6:0] s;
    s = syndrome[6:0];
    if (!syndrome[7]) return s != 7'd0;
    return s > 7'd119;
  endfunction

  // log code: 53 data bits, 6 hamming bits, overall parity
  function automatic logic [5:0] log_hamming(input logic [52:0] data);
    logic [5:0] check;
    int unsigned position;
    check = '0;
    position = 2;
    for (int i = 0; i < 53; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) position = position + 1;
      for (int j = 0; j < 6; j++) begin
        if (position[j]) check[j] = check[j] ^ data[i];
      end
    end
    return check;
  endfunction

  function automatic logic [6:0] log_check(input logic [52:0] data);
    logic [5:0] hamming;
    hamming = log_hamming(data);
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [6:0] log_syndrome(input logic [59:0] entry);
    logic [5:0] syndrome;
    syndrome = log_hamming(entry[52:0]) ^ entry[58:53];
    return {^entry, syndrome};
  endfunction

  function automatic logic [52:0] log_correct(input logic [52:0] data, input logic [6:0] syndrome);
    logic [52:0] fixed;
    int unsigned position;
    fixed = data;
    position = 2;
    for (int i = 0; i < 53; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) position = position + 1;
      if (syndrome[6] && syndrome[5:0] == position[5:0]) fixed[i] = ~data[i];
    end
    return fixed;
  endfunction

  function automatic logic log_uncorrectable(input logic [6:0] syndrome);
    logic [5:0] s;
    s = syndrome[5:0];
    if (!syndrome[6]) return s != 6'd0;
    return s > 6'd59;
  endfunction

endpackage
