module rte_slice_ports (
  input  logic       lookup_enable,
  input  logic [7:0] lookup_row,
  input  logic       write_enable,
  input  logic [7:0] write_row,
  input  logic       read_enable,
  input  logic [7:0] read_row,
  input  logic       sweep_active,
  input  logic [7:0] sweep_row,
  output logic       ce,
  output logic       we,
  output logic [7:0] addr
);

  // lookup first, then merge write, merge read, sweep
  always_comb begin
    ce = lookup_enable | write_enable | read_enable | sweep_active;
    we = 1'b0;
    addr = sweep_row;
    if (lookup_enable) begin
      addr = lookup_row;
    end else if (write_enable) begin
      we = 1'b1;
      addr = write_row;
    end else if (read_enable) begin
      addr = read_row;
    end else if (sweep_active) begin
      we = 1'b1;
    end
  end

endmodule
