module rte_planner_response (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_pointers,
  input  logic        upd_running,
  input  logic        request,
  input  logic [3:0]  packet_type,
  input  logic [15:0] packet_seq,
  input  logic [3:0]  status,
  input  logic [8:0]  batch_count,
  input  logic [7:0]  generation,
  input  logic [7:0]  cut_count,
  input  logic [7:0]  skipped_count,
  input  logic [7:0]  poisoned_count,
  input  logic [7:0]  dropped_count,
  input  logic        diverged,
  input  logic [8:0]  pool_size,
  output logic        ready,
  output logic [3:0]  write_gray,
  input  logic [3:0]  read_gray,
  input  logic [2:0]  read_address,
  output logic [82:0] read_entry,
  output logic        read_reserved
);

  logic        packet_valid;
  logic [82:0] packet;
  logic        reserved_tie;
  (* keep *) logic reserved;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [7:0]  entry_clk;
  logic [82:0] entry [8];
  logic        entry_reserved [8];

  // builder
  assign write = rst_n & packet_valid & !full & upd_running;
  assign ready = !packet_valid | write;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !upd_running) begin
      packet_valid <= 1'b0;
    end else if (request) begin
      packet_valid <= 1'b1;
    end else if (write) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request) begin
      packet <= {packet_type, packet_seq, status, generation, batch_count,
                 cut_count, skipped_count, poisoned_count, dropped_count, diverged, pool_size};
    end
  end

  // reserved bit, rewired to a spare flop in revision B
  (* keep *) TIELOx1_ASAP7_75t_R u_reserved_tie (
    .L (reserved_tie)
  );

  always_ff @(posedge clk_core) begin
    if (request) begin
      reserved <= reserved_tie;
    end
  end

  // write pointer
  rte_sync #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_pointer_next = write_pointer + 4'(write);

  always_ff @(posedge clk_core) begin
    if (clear_pointers) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage
  for (genvar index = 0; index < 8; index++) begin : g_entry
    rte_clock_gate u_clock_gate (
      .clk       (clk_core),
      .enable    (write && write_pointer[2:0] == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [82:0] stored;
    (* keep *) logic stored_reserved;

    always_ff @(posedge entry_clk[index]) begin
      stored <= packet;
      stored_reserved <= reserved;
    end

    assign entry[index] = stored;
    assign entry_reserved[index] = stored_reserved;
  end

  assign read_entry = entry[read_address];
  assign read_reserved = entry_reserved[read_address];

  always @(posedge clk_core) begin
    if (rst_n && request) begin
      assert (ready);
    end
  end

endmodule
