module tb_issue;
  logic clk = 0, rst_n = 0;
  logic head_available;
  logic [7:0] head_row;
  logic [3:0] head_bank_mask;
  logic take, merge_valid, merge_copy;
  logic [1:0] merge_bank;
  logic [7:0] merge_row;
  logic issue_valid, issue_reads, issue_copy, issue_last, busy;
  logic [1:0] issue_bank;
  logic [7:0] issue_row;
  logic [3:0] issue_add_mask, issue_delete_mask;
  logic [5:0] issue_plen;
  logic [27:0] issue_leaf;
  logic encode_write, encode_copy, release_entry, merge_busy, ctl_credit, ctl_poison;
  logic [1:0] encode_bank;
  logic [7:0] encode_row;
  logic [119:0] encode_word;
  logic history_write, history_copy;
  logic [1:0] history_bank;
  logic [7:0] history_row;
  logic [119:0] history_word;
  logic [7:0][127:0] read_data = '0;

  rte_slice_issue dut (
    .clk(clk), .rst_n(rst_n), .sweep_done(1'b1), .head_available(head_available),
    .head_row(head_row), .head_bank_mask(head_bank_mask), .head_leaf_mask(4'hF), .head_op(1'b0),
    .head_plen(6'd8), .head_static(1'b0), .head_leaf(28'd0), .head_copy(1'b0), .take(take),
    .merge_valid(merge_valid), .merge_copy(merge_copy), .merge_bank(merge_bank),
    .merge_row(merge_row), .issue_valid(issue_valid),
    .issue_reads(issue_reads), .issue_copy(issue_copy), .issue_bank(issue_bank),
    .issue_row(issue_row), .issue_last(issue_last), .issue_add_mask(issue_add_mask),
    .issue_delete_mask(issue_delete_mask), .issue_plen(issue_plen), .issue_leaf(issue_leaf),
    .busy(busy));

  rte_slice_merge u_merge (
    .clk(clk), .rst_n(rst_n), .sweep_done(1'b1), .issue_valid(issue_valid), .issue_reads(issue_reads),
    .issue_copy(issue_copy), .issue_bank(issue_bank), .issue_row(issue_row),
    .issue_last(issue_last), .issue_add_mask(issue_add_mask),
    .issue_delete_mask(issue_delete_mask), .issue_plen(issue_plen), .issue_leaf(issue_leaf),
    .read_data(read_data), .merge_valid(merge_valid), .merge_copy(merge_copy), .merge_bank(merge_bank), .merge_row(merge_row),
    .encode_write(encode_write), .encode_copy(encode_copy), .encode_bank(encode_bank),
    .encode_row(encode_row), .encode_word(encode_word), .history_write(history_write), .history_select(),
    .history_copy(history_copy), .history_bank(history_bank), .history_row(history_row),
    .history_word(history_word), .release_entry(release_entry),
    .busy(merge_busy), .ctl_credit(ctl_credit), .ctl_poison(ctl_poison));

  logic [5:0] vec [0:99999];
  integer n, i, f, ib0;
  logic [7:0] prev_row;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("N=%d", n)) n = 1000;
    if (!$value$plusargs("IB=%d", ib0)) ib0 = 0;
    $readmemh("vec.hex", vec);
    f = $fopen("rtl_out.txt", "w");
    head_available = 0; head_row = 0; head_bank_mask = 1; prev_row = 0;
    // issue_bank is not reset: give it a known start value
    force dut.issue_bank = ib0[1:0];
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    release dut.issue_bank;
    for (i = 0; i < n; i++) begin
      // vec: [5]=head available, [4]=same row as previous command, [3:0]=mask
      head_available = vec[i][5];
      head_bank_mask = vec[i][3:0];
      head_row = vec[i][4] ? prev_row : prev_row + 8'd1;
      #1;
      $fdisplay(f, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                i, take, issue_valid, issue_bank, issue_reads, merge_valid, merge_bank, dut.go,
                merge_row == dut.command_row, encode_write, encode_bank, history_write, history_bank,
                u_merge.fifth_valid, u_merge.fifth_bank, u_merge.capture_valid, u_merge.capture_reads,
                u_merge.match_loop, u_merge.match_merge, u_merge.match_encode, u_merge.match_history,
                u_merge.match_fifth, u_merge.capture_row);
      @(posedge clk);
      if (take) prev_row = head_row;
      #1;
    end
    $fclose(f);
    $finish;
  end
endmodule
