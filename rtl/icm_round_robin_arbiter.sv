// Round-robin arbiter over 32 requests, built from a priority mask and two find-first trees.
module icm_round_robin_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] request,
  input  logic        advance,      // the grant is taken at this edge
  output logic [31:0] grant,
  output logic        grant_valid
);

  logic [31:0] priority_mask;       // requests above the last grant
  logic [31:0] masked;
  logic [31:0] masked_below;
  logic [31:0] request_below;
  logic [31:0] masked_prefix [6];
  logic [31:0] request_prefix [6];
  logic        use_masked;

  // PREFIX TREES
  // Each bit of a prefix is the OR of every bit at or below it, in five levels.
  assign masked = request & priority_mask;
  assign masked_prefix[0] = masked;
  assign request_prefix[0] = request;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    assign masked_prefix[level + 1] = masked_prefix[level] | (masked_prefix[level] << (1 << level));
    assign request_prefix[level + 1] = request_prefix[level] | (request_prefix[level] << (1 << level));
  end

  assign masked_below = masked_prefix[5] << 1;
  assign request_below = request_prefix[5] << 1;

  // GRANT
  assign use_masked = masked_prefix[5][31];
  assign grant = use_masked ? (masked & ~masked_below) : (request & ~request_below);
  assign grant_valid = request_prefix[5][31];

  // POINTER
  // The bits below a set bit of the chosen vector are exactly the bits above its lowest one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance && grant_valid) begin
      priority_mask <= use_masked ? masked_below : request_below;
    end
  end

endmodule
