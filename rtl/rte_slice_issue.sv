module rte_slice_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,
  input  logic        head_available,
  input  logic [7:0]  head_row,
  input  logic [3:0]  head_bank_mask,
  input  logic [3:0]  head_leaf_mask,
  input  logic        head_op,
  input  logic [5:0]  head_plen,
  input  logic        head_static,
  input  logic [27:0] head_leaf,
  input  logic        head_copy,
  output logic        take,
  input  logic        merge_valid,
  input  logic        merge_copy,
  input  logic [1:0]  merge_bank,
  input  logic [7:0]  merge_row,
  output logic        issue_valid,
  output logic        issue_reads,
  output logic        issue_copy,
  output logic [1:0]  issue_bank,
  output logic [7:0]  issue_row,
  output logic        issue_last,
  output logic [3:0]  issue_add_mask,
  output logic [3:0]  issue_delete_mask,
  output logic [5:0]  issue_plen,
  output logic [27:0] issue_leaf,
  output logic        busy
);

  // command being split
  logic        command_valid;
  logic [3:0]  command_banks;
  logic [7:0]  command_row;
  logic [3:0]  command_leaf_mask;
  logic        command_op;
  logic [5:0]  command_plen;
  logic [27:0] command_new_leaf;
  logic        command_copy;

  // bank choice. every op holds its bank for the next cycle, whether it read or not, so a bank
  // is read at most every second cycle and a write deferred by the merge pipeline always finds
  // its macro free. the op in the merge register writes its macro in the cycle this op would
  // read. on another word of that bank the write waits a cycle and the read goes ahead. on the
  // same word this op reads nothing and takes that word from the fifth history position. a
  // same-word op of the previous cycle is not held, to keep the one-cycle merge loop. otherwise
  // the op takes the next bank round robin from the last one issued that is not held, so a held
  // bank does not stall the rest of the command.
  logic       same_row;
  logic [3:0] same_word_onehot;
  logic [3:0] merge_word_onehot;
  logic [3:0] bank_free;
  logic [3:0] candidates;
  logic [3:0] bank_onehot;
  logic [1:0] bank;
  logic       same_word;
  logic       merge_word;
  logic       last;
  logic       go;

  assign same_row = issue_valid && issue_copy == command_copy && issue_row == command_row;
  assign same_word_onehot = same_row ? (4'd1 << issue_bank) & command_banks : 4'd0;
  assign merge_word_onehot = merge_valid && merge_copy == command_copy && merge_row == command_row
                             ? 4'd1 << merge_bank : 4'd0;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      bank_free[index] = !(issue_valid && issue_bank == 2'(index));
    end
  end

  assign candidates = same_word_onehot != 4'd0 ? same_word_onehot : command_banks & bank_free;

  // round robin from the bank after the last one issued
  logic [7:0] candidates_twice;
  logic [3:0] rotated;
  logic [3:0] rotated_onehot;
  logic [7:0] onehot_twice;
  logic [1:0] start;

  assign start = issue_bank + 2'd1;
  assign candidates_twice = {candidates, candidates};
  assign rotated = candidates_twice[start +: 4];
  assign rotated_onehot = rotated & ~(rotated - 4'd1);
  assign onehot_twice = {rotated_onehot, rotated_onehot} << start;
  assign bank_onehot = onehot_twice[7:4];
  assign same_word = same_word_onehot != 4'd0;
  assign merge_word = (merge_word_onehot & bank_onehot) != 4'd0;
  assign last = (command_banks & ~bank_onehot) == 4'd0;

  always_comb begin
    bank = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (bank_onehot[index]) begin
        bank = 2'(index);
      end
    end
  end

  assign go = command_valid && sweep_done && candidates != 4'd0;

  // refill from the queue
  logic command_done;

  assign command_done = !command_valid || (go && last);
  assign take = command_done && head_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (command_done) begin
      command_valid <= head_available;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_banks <= head_bank_mask;
      command_row <= head_row;
      command_leaf_mask <= head_leaf_mask;
      command_op <= head_op;
      command_plen <= head_plen;
      command_new_leaf <= head_op ? head_leaf : {1'b1, head_static, head_plen, head_leaf[19:0]};
      command_copy <= head_copy;
    end else if (go) begin
      command_banks <= command_banks & ~bank_onehot;
    end
  end

  // last bank issued, held over idle cycles for the round robin
  always_ff @(posedge clk) begin
    if (go) begin
      issue_bank <= bank;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    issue_reads <= !same_word && !merge_word;
    issue_copy <= command_copy;
    issue_row <= command_row;
    issue_last <= last;
    issue_add_mask <= command_leaf_mask & {4{!command_op}};
    issue_delete_mask <= command_leaf_mask & {4{command_op}};
    issue_plen <= command_plen;
    issue_leaf <= command_new_leaf;
  end

  assign busy = command_valid || issue_valid;

endmodule
