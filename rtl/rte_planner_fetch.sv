module rte_planner_fetch (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clear_pointers,
  input  logic        upd_running,
  input  logic [4:0]  write_gray,
  output logic [4:0]  read_gray,
  output logic [3:0]  read_address,
  input  logic [64:0] read_entry,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        take
);

  logic [4:0] write_gray_sync;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic       empty;
  logic       load;

  rte_sync #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign load = rst_n & upd_running & !empty & (!beat_valid | take);

  // read pointer
  assign read_pointer_next = read_pointer + 5'(load);
  assign read_address = read_pointer[3:0];

  always_ff @(posedge clk_core) begin
    if (clear_pointers) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // beat register
  always_ff @(posedge clk_core) begin
    if (!rst_n || !upd_running) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      beat_last <= read_entry[64];
      beat_data <= read_entry[63:0];
    end
  end

endmodule
