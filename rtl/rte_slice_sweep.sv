module rte_slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] row,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 8'd0;
      done <= 1'b0;
    end else if (!done) begin
      row <= row + 8'd1;
      if (row == 8'hff) begin
        done <= 1'b1;
      end
    end
  end

  assign active = !done;

endmodule
