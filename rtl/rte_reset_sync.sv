module rte_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // shift mode hands the reset nets to the pin, since these flops are off the chains
  assign rst_out_n = scan_en ? rst_in_n : stage2_n;

endmodule
