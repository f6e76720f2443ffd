`timescale 1ns/1ps

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  int slice;
  int copy;
  int bank;
  int log_index;
  logic [127:0] stored;

  initial begin
    rte_tb_sram_pkg::place_of($sformatf("%m"), slice, copy, bank, log_index);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      // a write leaves the output undefined, so the output is random until the next read
      if (we_in) begin
        stored = rte_tb_sram_pkg::on_write(1'b0, slice, copy, bank, log_index, wd_in);
        mem[addr_in] <= stored[127:0];
        rd_out <= rte_tb_sram_pkg::unknown_data();
      end else begin
        rd_out <= mem[addr_in];
      end
    end

    // in place, for a row that nothing writes at this edge
    for (int i = 0; i < rte_tb_sram_pkg::FAULTS; i++) begin
      if (rte_tb_sram_pkg::fault[i].armed && !rte_tb_sram_pkg::fault[i].on_write
          && rte_tb_sram_pkg::place_matches(i, 1'b0, slice, copy, bank, log_index)
          && !(ce_in && we_in && addr_in == rte_tb_sram_pkg::fault[i].row[7:0])) begin
        mem[rte_tb_sram_pkg::fault[i].row[7:0]] <= mem[rte_tb_sram_pkg::fault[i].row[7:0]] ^ rte_tb_sram_pkg::fault[i].mask;
        rte_tb_sram_pkg::fault[i].armed = 0;
        rte_tb_sram_pkg::fault[i].fired++;
      end
    end
  end

endmodule
