`timescale 1ns/1ps

package rte_stimulus_pkg;

  class rte_stimulus;

    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      void'(word());
    endfunction

    // xorshift, so that a run repeats exactly for its seed on every simulator
    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // most prefix lengths come from a short list, so that deletes find equal routes
    function int plen();
      int common [5];
      common = '{8, 16, 20, 24, 32};
      if (below(100) < 70) return common[below(5)];
      return below(33);
    endfunction

    function bit [63:0] record(int block_low, int block_high, int span_low, int span_high);
      bit [63:0] result;
      int span;
      int base;
      int length;
      bit [27:0] leaf;
      span = range(span_low, span_high);
      base = below(64) & ~((1 << span) - 1);
      length = plen();
      if (below(100) < 25) begin
        leaf = below(4) == 0 ? 28'd0 : {1'b1, 1'(word()), 6'(below(length + 1)), 20'(word())};
        result = rte_model_pkg::make_record(1'b1, range(block_low, block_high), base, span, length, 1'(word()), leaf);
      end else begin
        result = rte_model_pkg::make_record(1'b0, range(block_low, block_high), base, span, length, 1'(word()),
                                            28'(word()));
      end
      result[63:53] = 11'(word());
      return result;
    endfunction

    // two prefix lengths and random static bits, so that most adds meet an equal stored length
    function bit [63:0] contested_record(int block_low, int block_high);
      int span;
      int base;
      int length;
      bit [27:0] leaf;
      span = range(0, 6);
      base = below(64) & ~((1 << span) - 1);
      length = below(2) == 0 ? 16 : 24;
      if (below(100) < 20) begin
        leaf = {1'b1, 1'(word()), 6'(below(2) == 0 ? 16 : 24), 20'(word())};
        return rte_model_pkg::make_record(1'b1, range(block_low, block_high), base, span, length, 1'b0, leaf);
      end
      return rte_model_pkg::make_record(1'b0, range(block_low, block_high), base, span, length, 1'(word()),
                                        28'(word()));
    endfunction

  endclass

endpackage
