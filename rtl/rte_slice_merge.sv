module rte_slice_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sweep_done,
  input  logic              issue_valid,
  input  logic              issue_reads,
  input  logic              issue_copy,
  input  logic [1:0]        issue_bank,
  input  logic [7:0]        issue_row,
  input  logic              issue_last,
  input  logic [3:0]        issue_add_mask,
  input  logic [3:0]        issue_delete_mask,
  input  logic [5:0]        issue_plen,
  input  logic [27:0]       issue_leaf,
  input  logic [7:0][127:0] read_data,
  output logic              merge_valid,
  output logic              merge_copy,
  output logic [1:0]        merge_bank,
  output logic [7:0]        merge_row,
  output logic              encode_write,
  output logic              encode_copy,
  output logic [1:0]        encode_bank,
  output logic [7:0]        encode_row,
  output logic [119:0]      encode_word,
  output logic              history_write,
  output logic [3:0]        history_select,
  output logic              history_copy,
  output logic [1:0]        history_bank,
  output logic [7:0]        history_row,
  output logic [119:0]      history_word,
  output logic              release_entry,
  output logic              busy,
  output logic              ctl_credit,
  output logic              ctl_poison
);

  import rte_pkg::LEAF_BITS;
  import rte_pkg::LEAF_VALID;
  import rte_pkg::LEAF_PLEN_LSB;
  import rte_pkg::word_syndrome;
  import rte_pkg::word_correct;
  import rte_pkg::word_uncorrectable;
  import rte_pkg::word_check;

  function automatic logic same_word(
    input logic       copy_a,
    input logic [1:0] bank_a,
    input logic [7:0] row_a,
    input logic       copy_b,
    input logic [1:0] bank_b,
    input logic [7:0] row_b
  );
    return copy_a == copy_b && bank_a == bank_b && row_a == row_b;
  endfunction

  // flat sum of products, so that synthesis does not start from a ripple carry chain
  function automatic logic plen_below(input logic [5:0] stored, input logic [5:0] record);
    logic below;
    logic higher_equal;
    below = 1'b0;
    higher_equal = 1'b1;
    for (int position = 5; position >= 0; position--) begin
      below = below | (higher_equal & !stored[position] & record[position]);
      higher_equal = higher_equal & (stored[position] == record[position]);
    end
    return below;
  endfunction

  // t+1 macro read
  logic        read_valid;
  logic        read_reads;
  logic [7:0]  read_select;
  logic        read_copy;
  logic [1:0]  read_bank;
  logic [7:0]  read_row;
  logic        read_last;
  logic [3:0]  read_add_mask;
  logic [3:0]  read_delete_mask;
  logic [5:0]  read_plen;
  logic [27:0] read_leaf;
  logic [7:0]  read_decode;

  always_comb begin
    read_decode = '0;
    read_decode[{issue_copy, issue_bank}] = issue_valid & issue_reads;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_select <= '0;
    end else begin
      read_valid <= issue_valid;
      read_select <= read_decode;
    end
  end

  always_ff @(posedge clk) begin
    read_reads <= issue_reads;
    read_copy <= issue_copy;
    read_bank <= issue_bank;
    read_row <= issue_row;
    read_last <= issue_last;
    read_add_mask <= issue_add_mask;
    read_delete_mask <= issue_delete_mask;
    read_plen <= issue_plen;
    read_leaf <= issue_leaf;
  end

  // t+2 capture
  logic         capture_valid;
  logic         capture_reads;
  logic [119:0] capture_word;
  logic         capture_copy;
  logic [1:0]   capture_bank;
  logic [7:0]   capture_row;
  logic         capture_last;
  logic [3:0]   capture_add_mask;
  logic [3:0]   capture_delete_mask;
  logic [5:0]   capture_plen;
  logic [27:0]  capture_leaf;
  logic [127:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int macro = 0; macro < 8; macro++) begin
      selected_word = selected_word | (read_data[macro] & {128{read_select[macro]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_reads <= read_reads;
    capture_word <= selected_word[119:0];
    capture_copy <= read_copy;
    capture_bank <= read_bank;
    capture_row <= read_row;
    capture_last <= read_last;
    capture_add_mask <= read_add_mask;
    capture_delete_mask <= read_delete_mask;
    capture_plen <= read_plen;
    capture_leaf <= read_leaf;
  end

  // t+3 correction and source select
  logic         correct_valid;
  logic         correct_loop;
  logic [3:0]   correct_loop_key;
  logic         correct_poison;
  logic [111:0] correct_data;
  logic         correct_copy;
  logic [1:0]   correct_bank;
  logic [7:0]   correct_row;
  logic         correct_last;
  logic [3:0]   correct_add_mask;
  logic [3:0]   correct_delete_mask;
  logic [5:0]   correct_plen;
  logic [27:0]  correct_leaf;

  logic         encode_valid;
  logic         merge_last;
  logic         merge_poison;
  logic [111:0] merge_data;
  logic         encode_last;
  logic         encode_poison;
  logic [111:0] encode_data;
  logic         history_valid;
  logic         history_poison;
  logic [111:0] history_data;
  logic         fifth_valid;
  logic         fifth_copy;
  logic [1:0]   fifth_bank;
  logic [7:0]   fifth_row;
  logic         fifth_poison;
  logic [111:0] fifth_data;

  logic [7:0]   syndrome;
  logic [111:0] flip_mask;
  logic         match_loop;
  logic         match_merge;
  logic         match_encode;
  logic         match_history;
  logic         match_fifth;
  logic         from_read;
  logic [111:0] source_data;
  logic         source_poison;

  // matches are taken one stage early, against the ops one to five issues back, which sit in
  // correct, merge, encode, history and fifth now. an op on the word of the op five back read
  // nothing, because that word was being written when it would have read.
  assign match_loop = correct_valid && same_word(capture_copy, capture_bank, capture_row, correct_copy, correct_bank, correct_row);
  assign match_merge = merge_valid && same_word(capture_copy, capture_bank, capture_row, merge_copy, merge_bank, merge_row);
  assign match_encode = encode_valid && same_word(capture_copy, capture_bank, capture_row, encode_copy, encode_bank, encode_row);
  assign match_history = history_valid && same_word(capture_copy, capture_bank, capture_row, history_copy, history_bank, history_row);
  assign match_fifth = fifth_valid && same_word(capture_copy, capture_bank, capture_row, fifth_copy, fifth_bank, fifth_row);
  assign from_read = !(match_merge || match_encode || match_history || match_fifth);

  // youngest history match first, then the read data
  always_comb begin
    if (match_merge) begin
      source_data = merge_data;
      source_poison = merge_poison;
    end else if (match_encode) begin
      source_data = encode_data;
      source_poison = encode_poison;
    end else if (match_history) begin
      source_data = history_data;
      source_poison = history_poison;
    end else if (match_fifth) begin
      source_data = fifth_data;
      source_poison = fifth_poison;
    end else begin
      source_data = capture_word[111:0];
      source_poison = capture_reads && word_uncorrectable(syndrome);
    end
  end

  // correction goes on after the source select to keep that mux off the syndrome path
  assign syndrome = word_syndrome(capture_word);
  assign flip_mask = word_correct('0, syndrome) & {112{from_read}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    correct_loop <= match_loop;
    correct_loop_key <= {4{match_loop}} & (capture_add_mask | capture_delete_mask);
    correct_poison <= source_poison;
    correct_data <= source_data ^ flip_mask;
    correct_copy <= capture_copy;
    correct_bank <= capture_bank;
    correct_row <= capture_row;
    correct_last <= capture_last;
    correct_add_mask <= capture_add_mask;
    correct_delete_mask <= capture_delete_mask;
    correct_plen <= capture_plen;
    correct_leaf <= capture_leaf;
  end

  // t+4 merge loop
  logic [111:0] stored_data;
  logic         stored_poison;
  logic [111:0] merged_data;
  logic [3:0]   delete_equal;
  logic [3:0]   take_new;

  (* keep *) logic [3:0] add_shorter;
  (* keep *) logic [3:0] add_equal;

  assign stored_data = correct_loop ? merge_data : correct_data;
  assign stored_poison = correct_loop ? merge_poison : correct_poison;

  // valid and plen use a per-leaf copy of the loop select to keep the compare off the
  // 112-bit select tree. the copy is masked with the leaf mask so that synthesis does not
  // merge it back into correct_loop.
  always_comb begin
    for (int leaf = 0; leaf < 4; leaf++) begin
      logic [LEAF_BITS-1:0] loop_leaf;
      logic [LEAF_BITS-1:0] held_leaf;
      logic                 stored_valid;
      logic [5:0]           stored_plen;

      loop_leaf = merge_data[LEAF_BITS * leaf +: LEAF_BITS];
      held_leaf = correct_data[LEAF_BITS * leaf +: LEAF_BITS];
      stored_valid = correct_loop_key[leaf] ? loop_leaf[LEAF_VALID] : held_leaf[LEAF_VALID];
      stored_plen = correct_loop_key[leaf] ? loop_leaf[LEAF_PLEN_LSB +: 6] : held_leaf[LEAF_PLEN_LSB +: 6];
      add_shorter[leaf] = correct_add_mask[leaf] & (!stored_valid | plen_below(stored_plen, correct_plen));
      add_equal[leaf] = correct_add_mask[leaf] & stored_valid & stored_plen == correct_plen;
      delete_equal[leaf] = correct_delete_mask[leaf] & stored_valid & stored_plen == correct_plen;
      take_new[leaf] = !stored_poison & (add_shorter[leaf] | add_equal[leaf] | delete_equal[leaf]);
      merged_data[LEAF_BITS * leaf +: LEAF_BITS] = take_new[leaf] ? correct_leaf : stored_data[LEAF_BITS * leaf +: LEAF_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= correct_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_copy <= correct_copy;
    merge_bank <= correct_bank;
    merge_row <= correct_row;
    merge_last <= correct_last;
    merge_poison <= stored_poison;
    merge_data <= merged_data;
  end

  // t+5 encode, zero during the reset sweep, which writes this word
  logic [7:0] encode_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    encode_copy <= merge_copy;
    encode_bank <= merge_bank;
    encode_row <= merge_row;
    encode_last <= merge_last;
    encode_poison <= merge_poison;
    encode_data <= merge_data & {112{sweep_done}};
    encode_check <= (word_check(merge_data) ^ {6'd0, merge_poison, merge_poison}) & {8{sweep_done}};
  end

  assign encode_word = {encode_check, encode_data};

  // t+6 macro write. a write that meets a read of its macro, by the op issued five cycles after
  // it, waits one cycle in the history register and is made at t+7. that read is always of
  // another word, because an op on the same word reads nothing. every op holds its bank for the
  // next cycle, so the deferred write finds its macro free of reads, and the write from encode
  // in that cycle is on another bank or on the same word by an op that merged the deferred word
  // through the loop. then the deferred write is dropped, as the newer word replaces it.
  logic write_defer;
  logic history_deferred;

  assign write_defer = encode_valid && issue_valid && issue_reads
                       && issue_copy == encode_copy && issue_bank == encode_bank;
  assign encode_write = encode_valid && !write_defer;
  assign history_write = |history_select;

  // credit and history
  logic [7:0] history_check;

  assign release_entry = encode_valid && encode_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_deferred <= 1'b0;
      history_select <= '0;
      ctl_credit <= 1'b0;
      ctl_poison <= 1'b0;
    end else begin
      history_valid <= encode_valid;
      history_deferred <= write_defer;

      // the bank whose write data comes from the history register, decided a cycle early so
      // that the data selects start from flops. the op in the merge register writes next from
      // encode; on the deferred op's macro it is a same-word op and the deferred write drops.
      for (int bank = 0; bank < 4; bank++) begin
        history_select[bank] <= write_defer && encode_bank == 2'(bank)
                                && !(merge_valid && merge_copy == encode_copy && merge_bank == encode_bank);
      end
      ctl_credit <= release_entry;
      ctl_poison <= encode_valid && encode_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifth_valid <= 1'b0;
    end else begin
      fifth_valid <= history_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_copy <= encode_copy;
    history_bank <= encode_bank;
    history_row <= encode_row;
    history_poison <= encode_poison;
    history_data <= encode_data;
    history_check <= encode_check;
    fifth_copy <= history_copy;
    fifth_bank <= history_bank;
    fifth_row <= history_row;
    fifth_poison <= history_poison;
    fifth_data <= history_data;
  end

  assign history_word = {history_check, history_data};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a deferred write meets no read of its bank, and shares its cycle only with a write of
      // another bank or of its own word
      assert (!(history_deferred && issue_valid && issue_reads && issue_bank == history_bank));
      assert (!(history_deferred && encode_valid && encode_bank == history_bank
                && !(encode_copy == history_copy && encode_row == history_row)));
      // an op on the word that the merge register writes reads nothing
      assert (!(write_defer && issue_row == encode_row));
    end
  end

  assign busy = read_valid || capture_valid || correct_valid || merge_valid || encode_valid || history_deferred;

endmodule
