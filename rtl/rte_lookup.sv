module rte_lookup (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         lk_req_valid,
  input  logic [7:0]   lk_req_block,
  input  logic [5:0]   lk_req_index,
  input  logic [15:0]  lk_req_tag,

  input  logic         active_copy,
  input  logic [7:0]   generation,

  output logic [3:0]   lk_valid,
  output logic [31:0]  lk_row,
  output logic [7:0]   lk_bank,
  output logic [7:0]   lk_leaf,
  output logic [3:0]   lk_copy,

  input  logic [111:0] slice_rsp_leaf,
  input  logic [3:0]   slice_rsp_err,

  output logic         lk_rsp_valid,
  output logic [27:0]  lk_rsp_leaf,
  output logic [7:0]   lk_rsp_gen,
  output logic [15:0]  lk_rsp_tag,
  output logic         lk_rsp_err
);

  localparam int unsigned SLICES = 4;
  localparam int unsigned LEAF_BITS = rte_pkg::LEAF_BITS;
  localparam int unsigned LATENCY = 10;
  localparam int unsigned SELECT_EDGE = 9;

  // index k of each line is the register loaded at edge k
  logic [SELECT_EDGE:0]         valid_line;
  logic [SELECT_EDGE:0][15:0]   tag_line;
  logic [SELECT_EDGE:0][7:0]    gen_line;
  logic [SELECT_EDGE-1:0][1:0]  slice_line;

  logic [SLICES-1:0][LEAF_BITS-1:0] transport_leaf;
  logic [SLICES-1:0]                transport_err;
  logic [SLICES-1:0][LEAF_BITS-1:0] capture_leaf;
  logic [SLICES-1:0]                capture_err;
  logic [LEAF_BITS-1:0]             returned_leaf;
  logic                             returned_err;
  logic [LEAF_BITS-1:0]             select_leaf;
  logic                             select_err;
  logic                             result_valid;

  // request fan-out, one register set per slice
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        lk_valid[s] <= 1'b0;
      end else begin
        lk_valid[s] <= lk_req_valid && lk_req_index[3:2] == 2'(s);
      end
    end
  end

  // a slice's address holds between its own lookups to keep the long
  // request wires quiet
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      if (lk_req_valid && lk_req_index[3:2] == 2'(s)) begin
        lk_row[8*s +: 8] <= lk_req_block;
        lk_bank[2*s +: 2] <= lk_req_index[5:4];
        lk_leaf[2*s +: 2] <= lk_req_index[1:0];
        lk_copy[s] <= active_copy;
      end
    end
  end

  // delay line
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[SELECT_EDGE-1:0], lk_req_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_line <= {tag_line[SELECT_EDGE-1:0], lk_req_tag};
    gen_line <= {gen_line[SELECT_EDGE-1:0], generation};
    slice_line <= {slice_line[SELECT_EDGE-2:0], lk_req_index[3:2]};
  end

  // south channel transport and west strip capture
  always_ff @(posedge clk_core) begin
    transport_leaf <= slice_rsp_leaf;
    transport_err <= slice_rsp_err;
    capture_leaf <= transport_leaf;
    capture_err <= transport_err;
  end

  // return select
  always_comb begin
    returned_leaf = '0;
    returned_err = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_line[SELECT_EDGE-1] == 2'(s)) begin
        returned_leaf = returned_leaf | capture_leaf[s];
        returned_err = returned_err | capture_err[s];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    select_leaf <= returned_leaf;
    select_err <= returned_err;
  end

  // result
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_line[SELECT_EDGE];
    end
  end

  always_ff @(posedge clk_core) begin
    lk_rsp_leaf <= select_leaf;
    lk_rsp_err <= select_err;
    lk_rsp_tag <= tag_line[SELECT_EDGE];
    lk_rsp_gen <= gen_line[SELECT_EDGE];
  end

  // a flop output, so that the port moves only at clk_core edges: a result at
  // the pins when the core reset asserts stays until the next edge, which clears it
  assign lk_rsp_valid = result_valid;

  // a result is driven at edge LATENCY and sampled one edge later
  fixed_latency: assert property (@(posedge clk_core) disable iff (!rst_n) lk_rsp_valid == $past(lk_req_valid && rst_n, LATENCY + 1));

endmodule
