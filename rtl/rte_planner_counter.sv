module rte_planner_counter #(
  parameter int unsigned STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [7:0]            count
);

  logic [8:0] sum;

  assign sum = {1'b0, count} + 9'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[8]) begin
      count <= 8'hFF;
    end else begin
      count <= sum[7:0];
    end
  end

endmodule
