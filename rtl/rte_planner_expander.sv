module rte_planner_expander
  import rte_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         ready,
  input  logic         push,
  input  logic [52:0]  record,
  output logic [2:0]   queue_count,
  output logic         queue_pop,
  input  logic         active_copy,
  input  logic [3:0]   ctl_credit,
  output logic         credits_full,
  output logic [3:0]   cmd_valid,
  output logic [31:0]  cmd_row,
  output logic [15:0]  cmd_bank_mask,
  output logic [15:0]  cmd_leaf_mask,
  output logic [3:0]   cmd_op,
  output logic [23:0]  cmd_plen,
  output logic [3:0]   cmd_static,
  output logic [111:0] cmd_leaf,
  output logic [3:0]   cmd_copy
);

  localparam int unsigned CREDIT_WIDTH = $clog2(CMD_QUEUE_DEPTH + 1);

  logic [52:0]             entry [4];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [52:0]             head;
  logic [2:0]              span;
  logic [5:0]              base;
  logic [3:0]              slice_select;
  logic [3:0]              bank_select;
  logic [3:0]              leaf_select;
  logic [3:0]              leaf_pair;
  logic [3:0]              slice_pair;
  logic [3:0]              bank_pair;
  logic [3:0]              lane_mask;
  logic [3:0]              bank_mask;
  logic [3:0]              leaf_mask;
  logic [3:0]              credit_available;
  logic [3:0]              lane_full;
  logic                    send;
  logic [3:0]              lane_send;
  logic [3:0][CREDIT_WIDTH-1:0] credit;

  // record queue
  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer] <= record;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(send);
      queue_count <= queue_count + 3'(push) - 3'(send);
    end
  end

  assign head = entry[read_pointer];

  // span table
  assign span = head[REC_SPAN_LSB +: 3];
  assign base = head[REC_BASE_LSB +: 6];
  assign slice_select = 4'b0001 << base[3:2];
  assign bank_select = 4'b0001 << base[5:4];
  assign leaf_select = 4'b0001 << base[1:0];
  assign leaf_pair = base[1] ? 4'b1100 : 4'b0011;
  assign slice_pair = base[3] ? 4'b1100 : 4'b0011;
  assign bank_pair = base[5] ? 4'b1100 : 4'b0011;

  always_comb begin
    case (span)
      3'd0: begin
        lane_mask = slice_select;
        bank_mask = bank_select;
        leaf_mask = leaf_select;
      end
      3'd1: begin
        lane_mask = slice_select;
        bank_mask = bank_select;
        leaf_mask = leaf_pair;
      end
      3'd2: begin
        lane_mask = slice_select;
        bank_mask = bank_select;
        leaf_mask = 4'hF;
      end
      3'd3: begin
        lane_mask = slice_pair;
        bank_mask = bank_select;
        leaf_mask = 4'hF;
      end
      3'd4: begin
        lane_mask = 4'hF;
        bank_mask = bank_select;
        leaf_mask = 4'hF;
      end
      3'd5: begin
        lane_mask = 4'hF;
        bank_mask = bank_pair;
        leaf_mask = 4'hF;
      end
      default: begin
        lane_mask = 4'hF;
        bank_mask = 4'hF;
        leaf_mask = 4'hF;
      end
    endcase
  end

  // send once every covered lane holds a credit
  assign send = ready && queue_count != 3'd0 && (lane_mask & ~credit_available) == 4'd0;
  assign lane_send = {4{send}} & lane_mask;
  assign queue_pop = send;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credit[lane] <= CREDIT_WIDTH'(CMD_QUEUE_DEPTH);
      end else begin
        credit[lane] <= credit[lane] - CREDIT_WIDTH'(lane_send[lane]) + CREDIT_WIDTH'(ctl_credit[lane]);
      end
    end

    assign credit_available[lane] = credit[lane] != '0;
    assign lane_full[lane] = credit[lane] == CREDIT_WIDTH'(CMD_QUEUE_DEPTH);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        cmd_valid[lane] <= 1'b0;
      end else begin
        cmd_valid[lane] <= lane_send[lane];
      end
    end

    always_ff @(posedge clk_core) begin
      if (lane_send[lane]) begin
        cmd_row[8*lane +: 8] <= head[REC_BLOCK_LSB +: 8];
        cmd_bank_mask[4*lane +: 4] <= bank_mask;
        cmd_leaf_mask[4*lane +: 4] <= leaf_mask;
        cmd_op[lane] <= head[REC_OP];
        cmd_plen[6*lane +: 6] <= head[REC_PLEN_LSB +: 6];
        cmd_static[lane] <= head[REC_STATIC];
        cmd_leaf[28*lane +: 28] <= head[LEAF_BITS-1:0];
        cmd_copy[lane] <= !active_copy;
      end
    end

    always @(posedge clk_core) begin
      if (rst_n) begin
        assert (credit[lane] <= CREDIT_WIDTH'(CMD_QUEUE_DEPTH));
      end
    end
  end

  assign credits_full = &lane_full;

  always @(posedge clk_core) begin
    if (rst_n && push) begin
      assert (queue_count != 3'd4);
    end
  end

endmodule
