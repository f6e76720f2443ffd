module rte_slice_queue #(
  parameter int unsigned DEPTH = rte_pkg::CMD_QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_row,
  input  logic [3:0]  cmd_bank_mask,
  input  logic [3:0]  cmd_leaf_mask,
  input  logic        cmd_op,
  input  logic [5:0]  cmd_plen,
  input  logic        cmd_static,
  input  logic [27:0] cmd_leaf,
  input  logic        cmd_copy,
  input  logic        take,
  input  logic        release_entry,
  output logic        head_available,
  output logic [7:0]  head_row,
  output logic [3:0]  head_bank_mask,
  output logic [3:0]  head_leaf_mask,
  output logic        head_op,
  output logic [5:0]  head_plen,
  output logic        head_static,
  output logic [27:0] head_leaf,
  output logic        head_copy,
  output logic        empty
);

  localparam int unsigned WIDTH = 53;
  localparam int unsigned POINTER_BITS = $clog2(DEPTH);
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  // input register
  logic        input_valid;
  logic [7:0]  input_row;
  logic [3:0]  input_bank_mask;
  logic [3:0]  input_leaf_mask;
  logic        input_op;
  logic [5:0]  input_plen;
  logic        input_static;
  logic [27:0] input_leaf;
  logic        input_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_row <= cmd_row;
    input_bank_mask <= cmd_bank_mask;
    input_leaf_mask <= cmd_leaf_mask;
    input_op <= cmd_op;
    input_plen <= cmd_plen;
    input_static <= cmd_static;
    input_leaf <= cmd_leaf;
    input_copy <= cmd_copy;
  end

  // pointers and counts
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   occupied;
  logic [COUNT_BITS-1:0]   pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupied <= '0;
      pending <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      occupied <= occupied + COUNT_BITS'(input_valid) - COUNT_BITS'(release_entry);
      pending <= pending + COUNT_BITS'(input_valid) - COUNT_BITS'(take);
    end
  end

  // entries, each behind its own clock gate
  logic [WIDTH-1:0] input_word;
  logic [WIDTH-1:0] entry [DEPTH];

  assign input_word = {input_copy, input_leaf, input_static, input_plen, input_op, input_leaf_mask, input_bank_mask, input_row};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rte_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer == POINTER_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_word;
    end

    assign entry[index] = word;
  end

  // head
  assign head_available = pending != '0;
  assign {head_copy, head_leaf, head_static, head_plen, head_op, head_leaf_mask, head_bank_mask, head_row} = entry[read_pointer];
  assign empty = occupied == '0 && !input_valid;

  // planner credits bound the queue, so a push into a full queue is a protocol fault
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(input_valid && occupied == FULL && !release_entry));
      assert (!(input_valid && input_bank_mask == 4'd0));
    end
  end

endmodule
