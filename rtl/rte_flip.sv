module rte_flip (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       flip_req,
  output logic       flip_grant,
  output logic       active_copy,
  output logic [7:0] generation,
  output logic       flip_valid,
  output logic [7:0] flip_gen
);

  localparam int unsigned DRAIN_CYCLES = rte_pkg::FLIP_DRAIN_CYCLES;

  logic [7:0]            generation_next;
  logic [DRAIN_CYCLES:1] drain;
  logic                  draining;

  assign generation_next = flip_req ? generation + 8'd1 : generation;

  // active copy and generation
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_copy <= 1'b0;
      generation <= 8'd0;
    end else begin
      active_copy <= active_copy ^ flip_req;
      generation <= generation_next;
    end
  end

  // flip_gen is a port copy of the generation and needs no reset, since it
  // follows the generation one edge after the reset has cleared it
  always_ff @(posedge clk_core) begin
    flip_gen <= generation_next;
  end

  // flip event and drain, drain[k] is set k edges after the flip
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
      drain <= '0;
    end else begin
      flip_valid <= flip_req;
      drain[1] <= flip_valid;
      for (int k = 2; k <= DRAIN_CYCLES; k++) begin
        drain[k] <= drain[k-1];
      end
    end
  end

  assign flip_grant = drain[DRAIN_CYCLES];
  assign draining = flip_valid || (|drain);

  no_flip_while_draining: assert property (@(posedge clk_core) disable iff (!rst_n) !(flip_req && draining));

endmodule
