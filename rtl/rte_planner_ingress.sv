module rte_planner_ingress (
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_pointers,
  input  logic        core_ready,
  input  logic        upd_tvalid,
  output logic        upd_tready,
  input  logic [63:0] upd_tdata,
  input  logic        upd_tlast,
  output logic [4:0]  write_gray,
  input  logic [4:0]  read_gray,
  input  logic [3:0]  read_address,
  output logic [64:0] read_entry
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        tready_q;
  logic        tready_seen;
  logic        tvalid_q;
  logic [63:0] tdata_q;
  logic        tlast_q;
  logic        accepted;
  logic        mid_packet;
  logic        discarding;
  logic        write;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_pointer;
  logic [4:0]  used;
  logic [15:0] entry_clk;
  logic [64:0] entry [16];

  // stream input register
  always_ff @(posedge clk_upd) begin
    tdata_q <= upd_tdata;
    tlast_q <= upd_tlast;
  end

  always_ff @(posedge clk_upd) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tready_seen <= 1'b0;
    end else begin
      tvalid_q <= upd_tvalid;
      tready_seen <= tready_q;
    end
  end

  assign accepted = tvalid_q & tready_seen;

  // packet tracking
  always_ff @(posedge clk_upd) begin
    if (!rst_n) begin
      mid_packet <= 1'b0;
    end else if (accepted) begin
      mid_packet <= !tlast_q;
    end
  end

  // while the core is away, follow the packet state, then drop up to the next tlast
  always_ff @(posedge clk_upd) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (!core_ready) begin
      discarding <= accepted ? !tlast_q : mid_packet;
    end else if (accepted && tlast_q) begin
      discarding <= 1'b0;
    end
  end

  assign write = rst_n & accepted & core_ready & !discarding;

  // write pointer
  assign write_pointer_next = write_pointer + 5'(write);

  always_ff @(posedge clk_upd) begin
    if (clear_pointers) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // space check
  rte_sync #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk (clk_upd),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_pointer = gray_to_binary(read_gray_sync);
  assign used = write_pointer_next - read_pointer;

  // one beat may sit in the input register and one more arrive before tready falls
  always_ff @(posedge clk_upd) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= core_ready & (used + 5'(tready_q) <= 5'd15);
    end
  end

  assign upd_tready = tready_q & rst_n;

  // storage
  for (genvar index = 0; index < 16; index++) begin : g_entry
    rte_clock_gate u_clock_gate (
      .clk       (clk_upd),
      .enable    (write && write_pointer[3:0] == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {tlast_q, tdata_q};
    end

    assign entry[index] = stored;
  end

  assign read_entry = entry[read_address];

  always @(posedge clk_upd) begin
    if (write && !clear_pointers) begin
      assert (used <= 5'd16);
    end
  end

endmodule
