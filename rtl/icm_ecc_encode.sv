// Hsiao (64,56) check bits of a pool word.
module icm_ecc_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // COLUMNS
  // Data bit i takes the i-th smallest byte value with exactly three bits set.
  function automatic logic [55:0] check_mask(input int bit_index);
    int data_index;
    int weight;
    logic [7:0] value;
    check_mask = '0;
    data_index = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = candidate[7:0];
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + int'(value[position]);
      end
      if (weight == 3) begin
        check_mask[data_index] = value[bit_index];
        data_index = data_index + 1;
      end
    end
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [55:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

endmodule
