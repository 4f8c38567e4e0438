// Hsiao (64,56) syndrome and single-bit correction of a raw pool word.
module icm_ecc_correct (
  input  logic [63:0] raw,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [7:0] column(input int data_index);
    int found;
    int weight;
    logic [7:0] value;
    column = '0;
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = candidate[7:0];
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + int'(value[position]);
      end
      if (weight == 3) begin
        if (found == data_index) begin
          column = value;
        end
        found = found + 1;
      end
    end
  endfunction

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_bit_error;

  icm_ecc_encode u_encode (
    .data  (raw[55:0]),
    .check (recomputed)
  );

  assign syndrome = raw[63:56] ^ recomputed;

  // SYNDROME DECODE
  for (genvar i = 0; i < 56; i++) begin : g_flip
    localparam logic [7:0] COLUMN = column(i);
    assign flip[i] = (syndrome == COLUMN);
  end

  assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);

  assign data          = raw[55:0] ^ flip;
  assign corrected     = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'h00) & ~corrected;

endmodule
