module rte_slice (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        lk_valid,
  input  logic [7:0]  lk_row,
  input  logic [1:0]  lk_bank,
  input  logic [1:0]  lk_leaf,
  input  logic        lk_copy,
  output logic [27:0] lk_rsp_leaf,
  output logic        lk_rsp_err,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_row,
  input  logic [3:0]  cmd_bank_mask,
  input  logic [3:0]  cmd_leaf_mask,
  input  logic        cmd_op,
  input  logic [5:0]  cmd_plen,
  input  logic        cmd_static,
  input  logic [27:0] cmd_leaf,
  input  logic        cmd_copy,
  output logic        ctl_credit,
  output logic        ctl_idle,
  output logic        ctl_ready,
  output logic        ctl_poison
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic rst_n;

  rte_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_n)
  );

  // reset sweep
  logic       sweep_active;
  logic [7:0] sweep_row;

  rte_slice_sweep u_sweep (
    .clk    (clk_core),
    .rst_n  (rst_n),
    .active (sweep_active),
    .row    (sweep_row),
    .done   (ctl_ready)
  );

  // lookup
  logic [7:0]        lookup_enable;
  logic [7:0]        lookup_row;
  logic [7:0][127:0] read_data;

  rte_slice_lookup u_lookup (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .sweep_done  (ctl_ready),
    .lk_valid    (lk_valid),
    .lk_row      (lk_row),
    .lk_bank     (lk_bank),
    .lk_leaf     (lk_leaf),
    .lk_copy     (lk_copy),
    .read_enable (lookup_enable),
    .read_row    (lookup_row),
    .read_data   (read_data),
    .lk_rsp_leaf (lk_rsp_leaf),
    .lk_rsp_err  (lk_rsp_err)
  );

  // command queue
  logic        take;
  logic        release_entry;
  logic        head_available;
  logic [7:0]  head_row;
  logic [3:0]  head_bank_mask;
  logic [3:0]  head_leaf_mask;
  logic        head_op;
  logic [5:0]  head_plen;
  logic        head_static;
  logic [27:0] head_leaf;
  logic        head_copy;
  logic        queue_empty;

  rte_slice_queue u_queue (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_row        (cmd_row),
    .cmd_bank_mask  (cmd_bank_mask),
    .cmd_leaf_mask  (cmd_leaf_mask),
    .cmd_op         (cmd_op),
    .cmd_plen       (cmd_plen),
    .cmd_static     (cmd_static),
    .cmd_leaf       (cmd_leaf),
    .cmd_copy       (cmd_copy),
    .take           (take),
    .release_entry  (release_entry),
    .head_available (head_available),
    .head_row       (head_row),
    .head_bank_mask (head_bank_mask),
    .head_leaf_mask (head_leaf_mask),
    .head_op        (head_op),
    .head_plen      (head_plen),
    .head_static    (head_static),
    .head_leaf      (head_leaf),
    .head_copy      (head_copy),
    .empty          (queue_empty)
  );

  // issue
  logic        merge_valid;
  logic        merge_copy;
  logic [1:0]  merge_bank;
  logic [7:0]  merge_row;
  logic        issue_valid;
  logic        issue_reads;
  logic        issue_copy;
  logic [1:0]  issue_bank;
  logic [7:0]  issue_row;
  logic        issue_last;
  logic [3:0]  issue_add_mask;
  logic [3:0]  issue_delete_mask;
  logic [5:0]  issue_plen;
  logic [27:0] issue_leaf;
  logic        issue_busy;

  rte_slice_issue u_issue (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .sweep_done        (ctl_ready),
    .head_available    (head_available),
    .head_row          (head_row),
    .head_bank_mask    (head_bank_mask),
    .head_leaf_mask    (head_leaf_mask),
    .head_op           (head_op),
    .head_plen         (head_plen),
    .head_static       (head_static),
    .head_leaf         (head_leaf),
    .head_copy         (head_copy),
    .take              (take),
    .merge_valid       (merge_valid),
    .merge_copy        (merge_copy),
    .merge_bank        (merge_bank),
    .merge_row         (merge_row),
    .issue_valid       (issue_valid),
    .issue_reads       (issue_reads),
    .issue_copy        (issue_copy),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .issue_last        (issue_last),
    .issue_add_mask    (issue_add_mask),
    .issue_delete_mask (issue_delete_mask),
    .issue_plen        (issue_plen),
    .issue_leaf        (issue_leaf),
    .busy              (issue_busy)
  );

  // merge pipeline
  logic         encode_write;
  logic         encode_copy;
  logic [1:0]   encode_bank;
  logic [7:0]   encode_row;
  logic [119:0] encode_word;
  logic         history_write;
  logic [3:0]   history_select;
  logic         history_copy;
  logic [1:0]   history_bank;
  logic [7:0]   history_row;
  logic [119:0] history_word;
  logic         merge_busy;

  rte_slice_merge u_merge (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .sweep_done        (ctl_ready),
    .issue_valid       (issue_valid),
    .issue_reads       (issue_reads),
    .issue_copy        (issue_copy),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .issue_last        (issue_last),
    .issue_add_mask    (issue_add_mask),
    .issue_delete_mask (issue_delete_mask),
    .issue_plen        (issue_plen),
    .issue_leaf        (issue_leaf),
    .read_data         (read_data),
    .merge_valid       (merge_valid),
    .merge_copy        (merge_copy),
    .merge_bank        (merge_bank),
    .merge_row         (merge_row),
    .encode_write      (encode_write),
    .encode_copy       (encode_copy),
    .encode_bank       (encode_bank),
    .encode_row        (encode_row),
    .encode_word       (encode_word),
    .history_write     (history_write),
    .history_select    (history_select),
    .history_copy      (history_copy),
    .history_bank      (history_bank),
    .history_row       (history_row),
    .history_word      (history_word),
    .release_entry     (release_entry),
    .busy              (merge_busy),
    .ctl_credit        (ctl_credit),
    .ctl_poison        (ctl_poison)
  );

  // macros
  logic [7:0] write_enable;
  logic [7:0] read_enable;

  // write data and row of each bank, shared by its two copies: the encode register's, or the
  // deferred write's when it writes that bank. the two writes of one cycle are on different
  // banks.
  logic [3:0][127:0] write_data;
  logic [3:0][7:0]   write_row;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign write_data[bank] = {8'h00, history_select[bank] ? history_word : encode_word};
    assign write_row[bank] = history_select[bank] ? history_row : encode_row;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int unsigned MACRO = copy * 4 + bank;

      logic       ce;
      logic       we;
      logic [7:0] addr;

      assign write_enable[MACRO] = (encode_write && encode_copy == copy[0] && encode_bank == bank[1:0])
                                   || (history_select[bank] && history_copy == copy[0]);
      assign read_enable[MACRO] = issue_valid && issue_reads && issue_copy == copy[0] && issue_bank == bank[1:0];

      rte_slice_ports u_ports (
        .lookup_enable (lookup_enable[MACRO]),
        .lookup_row    (lookup_row),
        .write_enable  (write_enable[MACRO]),
        .write_row     (write_row[bank]),
        .read_enable   (read_enable[MACRO]),
        .read_row      (issue_row),
        .sweep_active  (sweep_active),
        .sweep_row     (sweep_row),
        .ce            (ce),
        .we            (we),
        .addr          (addr)
      );

      rte_sram_256x128 u_ram (
        .clk   (clk_core),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (write_data[bank]),
        .rdata (read_data[MACRO])
      );
    end
  end

  // lookups read only the active copy and merges only the shadow copy
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert ((lookup_enable & (write_enable | read_enable)) == 8'd0);
      assert ((write_enable & read_enable) == 8'd0);
      assert (!(encode_write && history_write && encode_bank == history_bank));
    end
  end

  // status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= ctl_ready && queue_empty && !issue_busy && !merge_busy;
    end
  end

endmodule
