module rte_slice_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_done,
  input  logic             lk_valid,
  input  logic [7:0]       lk_row,
  input  logic [1:0]       lk_bank,
  input  logic [1:0]       lk_leaf,
  input  logic             lk_copy,
  output logic [7:0]       read_enable,
  output logic [7:0]       read_row,
  input  logic [7:0][127:0] read_data,
  output logic [27:0]      lk_rsp_leaf,
  output logic             lk_rsp_err
);

  import rte_pkg::LEAF_BITS;
  import rte_pkg::word_syndrome;
  import rte_pkg::word_correct;
  import rte_pkg::word_uncorrectable;

  // edge 1 request
  logic       request_valid;
  logic [7:0] request_row;
  logic [1:0] request_bank;
  logic [1:0] request_leaf;
  logic       request_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= lk_row;
    request_bank <= lk_bank;
    request_leaf <= lk_leaf;
    request_copy <= lk_copy;
  end

  // edge 2 macro enable and row
  logic [7:0] macro_decode;
  logic [1:0] address_leaf;

  always_comb begin
    macro_decode = '0;
    macro_decode[{request_copy, request_bank}] = request_valid & sweep_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= macro_decode;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= request_row;
    address_leaf <= request_leaf;
  end

  // edge 3 macro read
  logic [7:0] read_select;
  logic [1:0] read_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_leaf <= address_leaf;
  end

  // edge 4 capture after copy and bank select
  logic [127:0] selected_word;
  logic         capture_valid;
  logic [119:0] capture_word;
  logic [1:0]   capture_leaf;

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
      capture_valid <= |read_select;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= selected_word[119:0];
    capture_leaf <= read_leaf;
  end

  // edge 5 syndrome and raw leaf
  logic        check_valid;
  logic [7:0]  check_syndrome;
  logic [27:0] check_leaf;
  logic [1:0]  check_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_syndrome <= word_syndrome(capture_word);
    check_leaf <= capture_word[LEAF_BITS * capture_leaf +: LEAF_BITS];
    check_index <= capture_leaf;
  end

  // edge 6 corrected leaf and error flag
  logic [111:0] flip_mask;
  logic [27:0]  corrected_leaf;
  logic         uncorrectable;

  assign flip_mask = word_correct('0, check_syndrome);
  assign corrected_leaf = check_leaf ^ flip_mask[LEAF_BITS * check_index +: LEAF_BITS];
  assign uncorrectable = word_uncorrectable(check_syndrome);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_leaf <= '0;
      lk_rsp_err <= 1'b0;
    end else begin
      lk_rsp_leaf <= corrected_leaf & {LEAF_BITS{check_valid & !uncorrectable}};
      lk_rsp_err <= check_valid & uncorrectable;
    end
  end

endmodule
