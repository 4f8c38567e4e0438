// Accumulator that stops at its all-ones value.
module icm_saturating_counter #(
  parameter int ADD_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ADD_WIDTH-1:0] amount,
  output logic [31:0]          count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {{(33 - ADD_WIDTH){1'b0}}, amount};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
