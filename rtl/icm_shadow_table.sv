// Recent denials of one pool bank, for the denial shadow.
module icm_shadow_table #(
  parameter int ENTRIES = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       insert_valid,
  input  logic [5:0] insert_word,
  input  logic [3:0] insert_sequence,

  input  logic       purge_valid,
  input  logic [3:0] purge_origin,

  input  logic [5:0] lookup_word,
  input  logic [3:0] lookup_origin,
  output logic       lookup_match
);

  // A denial in descriptor s shadows its word for every later descriptor whose origin is at most s. The origin of a
  // descriptor is the number of grants the port had sent before its desc_valid was first raised, so origin <= s
  // means that desc_valid rose no later than the grant cycle of s. Sequence numbers are compared modulo 16, which
  // holds because a live entry and any descriptor compared with it are less than eight descriptors apart.
  logic [ENTRIES-1:0] valid;
  logic [5:0]         word [ENTRIES];
  logic [3:0]         sequence_number [ENTRIES];

  function automatic logic not_before(input logic [3:0] value, input logic [3:0] origin);
    logic [3:0] distance;
    distance = value - origin;
    not_before = ~distance[3];
  endfunction

  // LOOKUP
  logic [ENTRIES-1:0] hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    assign hit[e] = valid[e] & (word[e] == lookup_word) & not_before(sequence_number[e], lookup_origin);
  end

  assign lookup_match = |hit;

  // INSERT
  // A second denial of a word refreshes its entry, because a later descriptor shadows at least as far.
  logic [ENTRIES-1:0] same_word;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] chosen;
  logic               found;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_insert
    assign same_word[e] = valid[e] & (word[e] == insert_word);
    assign free[e]      = ~valid[e];
  end

  always_comb begin
    chosen = '0;
    found  = 1'b0;
    if (|same_word) begin
      chosen = same_word;
      found  = 1'b1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (free[e] && !found) begin
          chosen[e] = 1'b1;
          found     = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (insert_valid && chosen[e]) begin
        valid[e] <= 1'b1;
      end else if (purge_valid && !not_before(sequence_number[e], purge_origin)) begin
        valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert_valid && chosen[e]) begin
        word[e]            <= insert_word;
        sequence_number[e] <= insert_sequence;
      end
    end
  end

endmodule
