// Check stage and result register of one pool bank.
module icm_bank_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        correct_valid,
  input  logic        correct_debit,
  input  logic        correct_return,
  input  logic        correct_config,
  input  logic [5:0]  correct_word,
  input  logic [4:0]  correct_header,
  input  logic [9:0]  correct_data,
  input  logic [1:0]  correct_slot,
  input  logic [3:0]  correct_sequence,
  input  logic [55:0] correct_counts,
  input  logic        correct_poison,
  input  logic        correct_shadow,
  input  logic        correct_forward,
  input  logic        correct_corrected,
  input  logic        correct_uncorrectable,

  input  logic [1:0]  config_op,
  input  logic [27:0] config_data,

  output logic        ask_header,
  output logic        ask_data,
  input  logic        shared_header_ok,
  input  logic        shared_data_ok,
  output logic        granted,

  output logic        check_valid,
  output logic [5:0]  check_word,

  output logic        result_valid,
  output logic        result_config,
  output logic [5:0]  result_word,
  output logic [55:0] result_counts,
  output logic        result_poison,
  output logic        result_denied,
  output logic        result_granted,
  output logic [1:0]  result_slot,
  output logic [3:0]  result_sequence,
  output logic [4:0]  result_repay_header,
  output logic [9:0]  result_repay_data,
  output logic        result_corrected,
  output logic        result_uncorrectable,
  output logic        result_saturated,
  output logic        result_lost,
  output logic [4:0]  result_lost_header,
  output logic [9:0]  result_lost_data
);

  // CHECK STAGE REGISTERS
  logic        check_debit;
  logic        check_return;
  logic        check_config;
  logic [4:0]  check_header;
  logic [9:0]  check_data;
  logic [1:0]  check_slot;
  logic [3:0]  check_sequence;
  logic [55:0] check_counts;
  logic        check_poison;
  logic        check_shadow;
  logic        check_forward;
  logic        check_corrected;
  logic        check_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid         <= 1'b0;
      check_debit         <= 1'b0;
      check_return        <= 1'b0;
      check_config        <= 1'b0;
      check_forward       <= 1'b0;
      check_corrected     <= 1'b0;
      check_uncorrectable <= 1'b0;
    end else begin
      check_valid         <= correct_valid;
      check_debit         <= correct_valid & correct_debit;
      check_return        <= correct_valid & correct_return;
      check_config        <= correct_valid & correct_config;
      check_forward       <= correct_valid & correct_forward;
      check_corrected     <= correct_valid & correct_corrected;
      check_uncorrectable <= correct_valid & correct_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    check_word     <= correct_word;
    check_header   <= correct_header;
    check_data     <= correct_data;
    check_slot     <= correct_slot;
    check_sequence <= correct_sequence;
    check_counts   <= correct_counts;
    check_poison   <= correct_poison;
    check_shadow   <= correct_shadow;
  end

  // FORWARD MUX
  // The youngest older op of the same word is still in the result register.
  logic [55:0] counts;
  logic        poison;
  logic        shadow;

  assign counts = check_forward ? result_counts : check_counts;
  assign poison = check_forward ? result_poison : check_poison;
  assign shadow = check_shadow | (check_forward & result_denied);

  logic [11:0] dedicated_header;
  logic [11:0] borrowed_header;
  logic [15:0] dedicated_data;
  logic [15:0] borrowed_data;

  assign dedicated_header = counts[11:0];
  assign borrowed_header  = counts[23:12];
  assign dedicated_data   = counts[39:24];
  assign borrowed_data    = counts[55:40];

  // DEBIT
  logic [1:0]  need_header;
  logic [4:0]  need_data;
  logic        header_dedicated_ok;
  logic        data_dedicated_ok;

  assign need_header = check_header[1:0];
  assign need_data   = check_data[4:0];

  assign header_dedicated_ok = (dedicated_header >= {10'd0, need_header});
  assign data_dedicated_ok   = (dedicated_data >= {11'd0, need_data});

  assign ask_header = check_debit & ~poison & ~header_dedicated_ok;
  assign ask_data   = check_debit & ~poison & ~data_dedicated_ok;

  assign granted = check_debit & ~poison & ~shadow
                 & (header_dedicated_ok | shared_header_ok)
                 & (data_dedicated_ok | shared_data_ok);

  logic [11:0] debit_dedicated_header;
  logic [11:0] debit_borrowed_header;
  logic [15:0] debit_dedicated_data;
  logic [15:0] debit_borrowed_data;

  assign debit_dedicated_header = (granted & header_dedicated_ok) ? dedicated_header - {10'd0, need_header}
                                                                  : dedicated_header;
  assign debit_borrowed_header  = (granted & ~header_dedicated_ok) ? borrowed_header + {10'd0, need_header}
                                                                   : borrowed_header;
  assign debit_dedicated_data   = (granted & data_dedicated_ok) ? dedicated_data - {11'd0, need_data}
                                                                : dedicated_data;
  assign debit_borrowed_data    = (granted & ~data_dedicated_ok) ? borrowed_data + {11'd0, need_data}
                                                                 : borrowed_data;

  // RETURN
  // Repay the borrowed count first, then add the rest to the dedicated count with saturation.
  logic        header_repays_all;
  logic        data_repays_all;
  logic [4:0]  repay_header;
  logic [9:0]  repay_data;
  logic [12:0] header_sum;
  logic [16:0] data_sum;
  logic [11:0] return_dedicated_header;
  logic [11:0] return_borrowed_header;
  logic [15:0] return_dedicated_data;
  logic [15:0] return_borrowed_data;
  logic        saturated;

  assign header_repays_all = ({7'd0, check_header} >= borrowed_header);
  assign data_repays_all   = ({6'd0, check_data} >= borrowed_data);

  assign repay_header = header_repays_all ? borrowed_header[4:0] : check_header;
  assign repay_data   = data_repays_all ? borrowed_data[9:0] : check_data;

  assign header_sum = {1'b0, dedicated_header} + {8'd0, check_header - repay_header};
  assign data_sum   = {1'b0, dedicated_data} + {7'd0, check_data - repay_data};

  assign return_dedicated_header = header_sum[12] ? 12'hFFF : header_sum[11:0];
  assign return_borrowed_header  = borrowed_header - {7'd0, repay_header};
  assign return_dedicated_data   = data_sum[16] ? 16'hFFFF : data_sum[15:0];
  assign return_borrowed_data    = borrowed_data - {6'd0, repay_data};

  assign saturated = header_sum[12] | data_sum[16];

  // NEW COUNTS
  // A configuration write takes fresh counts whatever the word held.
  logic        config_write;
  logic [55:0] new_counts;
  logic        new_poison;

  assign config_write = check_config & (config_op == 2'd1);

  always_comb begin
    new_counts = counts;
    if (config_write) begin
      new_counts = {16'd0, config_data[27:12], 12'd0, config_data[11:0]};
    end else if (check_debit) begin
      new_counts = {debit_borrowed_data, debit_dedicated_data, debit_borrowed_header, debit_dedicated_header};
    end else if (check_return & ~poison) begin
      new_counts = {return_borrowed_data, return_dedicated_data, return_borrowed_header, return_dedicated_header};
    end
  end

  assign new_poison = poison & ~config_write;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid         <= 1'b0;
      result_config        <= 1'b0;
      result_denied        <= 1'b0;
      result_granted       <= 1'b0;
      result_corrected     <= 1'b0;
      result_uncorrectable <= 1'b0;
      result_saturated     <= 1'b0;
      result_lost          <= 1'b0;
      result_repay_header  <= '0;
      result_repay_data    <= '0;
    end else begin
      result_valid         <= check_valid;
      result_config        <= check_config;
      result_denied        <= check_debit & ~granted;
      result_granted       <= granted;
      result_corrected     <= check_corrected;
      result_uncorrectable <= check_uncorrectable;
      result_saturated     <= check_return & ~poison & saturated;
      result_lost          <= check_return & poison;
      result_repay_header  <= (check_return & ~poison) ? repay_header : 5'd0;
      result_repay_data    <= (check_return & ~poison) ? repay_data : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    result_word        <= check_word;
    result_counts      <= new_counts;
    result_poison      <= new_poison;
    result_slot        <= check_slot;
    result_sequence    <= check_sequence;
    result_lost_header <= check_header;
    result_lost_data   <= check_data;
  end

endmodule
