// Shared header and data pools of one ingress port, with the one-level shared check of its four banks.
module icm_shared_pool (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_valid,
  input  logic [11:0] load_header,
  input  logic [15:0] load_data,

  input  logic [7:0]  correct_need_header,   // bank b at [2b+1:2b], zero unless a debit
  input  logic [19:0] correct_need_data,     // bank b at [5b+4:5b]

  input  logic [3:0]  ask_header,
  input  logic [3:0]  ask_data,
  output logic [3:0]  shared_header_ok,
  output logic [3:0]  shared_data_ok,
  input  logic [3:0]  granted,

  input  logic [19:0] repay_header,          // bank b at [5b+4:5b]
  input  logic [39:0] repay_data             // bank b at [10b+9:10b]
);

  // THRESHOLDS
  // Bank b passes when the balance covers its own need plus what the banks below it asked. Every such sum is
  // formed a stage early, so that the check only selects a comparison by the lower banks' asks.
  logic [1:0] need_header [4];
  logic [4:0] need_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_need
    assign need_header[b] = correct_need_header[2*b+1:2*b];
    assign need_data[b]   = correct_need_data[5*b+4:5*b];
  end

  logic [3:0] threshold_header [15];
  logic [6:0] threshold_data [15];
  logic [3:0] next_threshold_header [15];
  logic [6:0] next_threshold_data [15];

  // Entry (1 << b) - 1 + m holds bank b with lower-bank subset m.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < (1 << b); m++) begin
        next_threshold_header[(1 << b) - 1 + m] = {2'd0, need_header[b]};
        next_threshold_data[(1 << b) - 1 + m]   = {2'd0, need_data[b]};
        for (int lower = 0; lower < b; lower++) begin
          if (m[lower]) begin
            next_threshold_header[(1 << b) - 1 + m] = next_threshold_header[(1 << b) - 1 + m] + {2'd0, need_header[lower]};
            next_threshold_data[(1 << b) - 1 + m]   = next_threshold_data[(1 << b) - 1 + m] + {2'd0, need_data[lower]};
          end
        end
      end
    end
  end

  logic [1:0] check_need_header [4];
  logic [4:0] check_need_data [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      threshold_header[i] <= next_threshold_header[i];
      threshold_data[i]   <= next_threshold_data[i];
    end
    for (int b = 0; b < 4; b++) begin
      check_need_header[b] <= need_header[b];
      check_need_data[b]   <= need_data[b];
    end
  end

  // BALANCE
  // The balance is kept as a register and the amounts lent in the last cycle, so that the grants of one cycle
  // only load the lent amounts and never wait for a subtraction.
  logic [11:0] balance_header;
  logic [15:0] balance_data;
  logic [1:0]  lent_header [4];
  logic [4:0]  lent_data [4];
  logic [3:0]  lent_header_sum;
  logic [6:0]  lent_data_sum;
  logic [6:0]  repay_header_sum;
  logic [11:0] repay_data_sum;
  logic [11:0] available_header;
  logic [15:0] available_data;

  always_comb begin
    lent_header_sum  = '0;
    lent_data_sum    = '0;
    repay_header_sum = '0;
    repay_data_sum   = '0;
    for (int b = 0; b < 4; b++) begin
      lent_header_sum  = lent_header_sum + {2'd0, lent_header[b]};
      lent_data_sum    = lent_data_sum + {2'd0, lent_data[b]};
      repay_header_sum = repay_header_sum + {2'd0, repay_header[5*b +: 5]};
      repay_data_sum   = repay_data_sum + {2'd0, repay_data[10*b +: 10]};
    end
  end

  assign available_header = balance_header - {8'd0, lent_header_sum};
  assign available_data   = balance_data - {9'd0, lent_data_sum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance_header <= '0;
      balance_data   <= '0;
    end else if (load_valid) begin
      balance_header <= load_header;
      balance_data   <= load_data;
    end else begin
      balance_header <= available_header + {5'd0, repay_header_sum};
      balance_data   <= available_data + {4'd0, repay_data_sum};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        lent_header[b] <= '0;
        lent_data[b]   <= '0;
      end else begin
        lent_header[b] <= (granted[b] & ask_header[b]) ? check_need_header[b] : 2'd0;
        lent_data[b]   <= (granted[b] & ask_data[b]) ? check_need_data[b] : 5'd0;
      end
    end
  end

  // SHARED CHECK
  logic [14:0] header_covers;
  logic [14:0] data_covers;

  for (genvar i = 0; i < 15; i++) begin : g_cover
    assign header_covers[i] = (available_header >= {8'd0, threshold_header[i]});
    assign data_covers[i]   = (available_data >= {9'd0, threshold_data[i]});
  end

  assign shared_header_ok[0] = header_covers[0];
  assign shared_header_ok[1] = header_covers[1 + {3'd0, ask_header[0]}];
  assign shared_header_ok[2] = header_covers[3 + {2'd0, ask_header[1:0]}];
  assign shared_header_ok[3] = header_covers[7 + {1'd0, ask_header[2:0]}];

  assign shared_data_ok[0] = data_covers[0];
  assign shared_data_ok[1] = data_covers[1 + {3'd0, ask_data[0]}];
  assign shared_data_ok[2] = data_covers[3 + {2'd0, ask_data[1:0]}];
  assign shared_data_ok[3] = data_covers[7 + {1'd0, ask_data[2:0]}];

endmodule
