module rte_planner_egress (
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic        clear_pointers,
  input  logic        core_ready,
  input  logic [3:0]  write_gray,
  output logic [3:0]  read_gray,
  output logic [2:0]  read_address,
  input  logic [82:0] read_entry,
  input  logic        read_reserved,
  output logic        rsp_tvalid,
  input  logic        rsp_tready,
  output logic [63:0] rsp_tdata,
  output logic        rsp_tlast
);

  logic [3:0]  write_gray_sync;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic        empty;
  logic        advance;
  logic        load;
  logic        valid_q;
  logic        last_q;
  logic [41:0] second_beat;
  logic [40:0] data_high;
  (* keep *) logic reserved;
  logic [21:0] data_low;

  rte_sync #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk (clk_upd),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign advance = valid_q & rsp_tready;
  assign load = rst_n & core_ready & !empty & (!valid_q | (advance & last_q));

  // read pointer
  assign read_pointer_next = read_pointer + 4'(load);
  assign read_address = read_pointer[2:0];

  always_ff @(posedge clk_upd) begin
    if (clear_pointers) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // output stage
  always_ff @(posedge clk_upd) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
      last_q <= 1'b0;
    end else if (advance) begin
      valid_q <= !last_q;
      last_q <= !last_q;
    end
  end

  always_ff @(posedge clk_upd) begin
    if (load) begin
      second_beat <= read_entry[41:0];
    end
  end

  always_ff @(posedge clk_upd) begin
    if (load) begin
      data_high <= read_entry[82:42];
      reserved <= read_reserved;
      data_low <= '0;
    end else if (advance && !last_q) begin
      data_high <= {second_beat[41:9], 8'd0};
      reserved <= 1'b0;
      data_low <= {13'd0, second_beat[8:0]};
    end
  end

  assign rsp_tvalid = valid_q & rst_n;
  assign rsp_tdata = {data_high, reserved, data_low};
  assign rsp_tlast = last_q;

endmodule
