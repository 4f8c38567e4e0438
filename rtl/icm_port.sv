// One ingress port of the partition: intake, four pool banks, shared pools and grant collection.
module icm_port #(
  parameter int RETURN_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        output_rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  output logic        grant_valid,
  output logic [3:0]  grant_mask,

  input  logic        ret_valid,
  input  logic [22:0] ret_data,
  output logic        ret_ready,

  input  logic        config_waiting,
  input  logic [1:0]  config_op,
  input  logic [1:0]  config_bank,
  input  logic [5:0]  config_word,
  input  logic [27:0] config_data,
  output logic        config_take,
  input  logic        load_valid,

  output logic        response_valid,
  output logic        response_error,
  output logic [55:0] response_data,

  output logic [3:0]  ecc_corrected,
  output logic [3:0]  ecc_uncorrectable,
  output logic [3:0]  ecc_saturated,
  output logic [3:0]  ecc_lost,
  output logic [6:0]  ecc_lost_header,
  output logic [11:0] ecc_lost_data
);

  // INTAKE
  logic        wave_go;
  logic        wave_valid;
  logic        wave_last;
  logic [3:0]  wave_sequence;
  logic [3:0]  wave_origin;
  logic [3:0]  op_valid;
  logic [7:0]  op_slot;
  logic [23:0] op_word;
  logic [7:0]  op_header;
  logic [19:0] op_data;
  logic [3:0]  wave_hold;

  icm_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .output_rst_n  (output_rst_n),
    .enable        (enable),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .grant_sent    (grant_valid),
    .wave_go       (wave_go),
    .wave_valid    (wave_valid),
    .wave_last     (wave_last),
    .wave_sequence (wave_sequence),
    .wave_origin   (wave_origin),
    .op_valid      (op_valid),
    .op_slot       (op_slot),
    .op_word       (op_word),
    .op_header     (op_header),
    .op_data       (op_data)
  );

  // A wave issues to all its banks at once, so one bank that holds it holds the whole port.
  assign wave_go = wave_valid & ~|wave_hold;

  // WAVE PIPELINE
  logic       read_wave_valid;
  logic       read_wave_last;
  logic [3:0] read_wave_sequence;
  logic [3:0] read_wave_origin;
  logic       correct_wave_valid;
  logic       correct_wave_last;
  logic [3:0] correct_wave_sequence;
  logic [3:0] correct_wave_origin;
  logic       check_wave_valid;
  logic       check_wave_last;
  logic       write_wave_valid;
  logic       write_wave_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wave_valid    <= 1'b0;
      correct_wave_valid <= 1'b0;
      check_wave_valid   <= 1'b0;
      write_wave_valid   <= 1'b0;
    end else begin
      read_wave_valid    <= wave_go;
      correct_wave_valid <= read_wave_valid;
      check_wave_valid   <= correct_wave_valid;
      write_wave_valid   <= check_wave_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_wave_last        <= wave_last;
    read_wave_sequence    <= wave_sequence;
    read_wave_origin      <= wave_origin;
    correct_wave_last     <= read_wave_last;
    correct_wave_sequence <= read_wave_sequence;
    correct_wave_origin   <= read_wave_origin;
    check_wave_last       <= correct_wave_last;
    write_wave_last       <= check_wave_last;
  end

  // RETURN PIN
  logic        return_valid;
  logic [22:0] return_data;
  logic [3:0]  return_room_one;
  logic [3:0]  return_room_two;
  logic [20:0] return_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ret_valid & ret_ready;
    end
  end

  // A return accepted now may still be at the pin next cycle, so it is counted against every bank.
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= enable & (ret_ready ? &return_room_two : &return_room_one);
    end
  end

  always_ff @(posedge clk) begin
    return_data <= ret_data;
  end

  assign return_entry = {return_data[22:20], return_data[17:15], return_data[14:0]};

  // BANKS
  logic [7:0]  need_header;
  logic [19:0] need_data;
  logic [3:0]  ask_header;
  logic [3:0]  ask_data;
  logic [3:0]  shared_header_ok;
  logic [3:0]  shared_data_ok;
  logic [3:0]  granted;
  logic [19:0] repay_header;
  logic [39:0] repay_data;
  logic [3:0]  bank_grant;
  logic [1:0]  bank_slot [4];
  logic [3:0]  config_takes;
  logic [3:0]  bank_corrected;
  logic [3:0]  bank_uncorrectable;
  logic [3:0]  bank_saturated;
  logic [3:0]  bank_lost;
  logic [4:0]  bank_lost_header [4];
  logic [9:0]  bank_lost_data [4];
  logic [3:0]  bank_response_valid;
  logic [3:0]  bank_response_error;
  logic [55:0] bank_response_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    icm_bank #(
      .RETURN_QUEUE_DEPTH (RETURN_QUEUE_DEPTH)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .wave_op_valid       (wave_valid & op_valid[b]),
      .wave_slot           (op_slot[2*b +: 2]),
      .wave_word           (op_word[6*b +: 6]),
      .wave_header         (op_header[2*b +: 2]),
      .wave_data           (op_data[5*b +: 5]),
      .wave_go             (wave_go),
      .wave_hold           (wave_hold[b]),
      .port_active         (read_wave_valid | correct_wave_valid),
      .correct_wave_valid  (correct_wave_valid),
      .correct_sequence    (correct_wave_sequence),
      .correct_origin      (correct_wave_origin),
      .config_waiting      (config_waiting & (config_bank == 2'(b))),
      .config_op           (config_op),
      .config_word         (config_word),
      .config_data         (config_data),
      .config_take         (config_takes[b]),
      .return_valid        (return_valid & (return_data[19:18] == 2'(b))),
      .return_entry        (return_entry),
      .return_room_one     (return_room_one[b]),
      .return_room_two     (return_room_two[b]),
      .need_header         (need_header[2*b +: 2]),
      .need_data           (need_data[5*b +: 5]),
      .ask_header          (ask_header[b]),
      .ask_data            (ask_data[b]),
      .shared_header_ok    (shared_header_ok[b]),
      .shared_data_ok      (shared_data_ok[b]),
      .granted             (granted[b]),
      .repay_header        (repay_header[5*b +: 5]),
      .repay_data          (repay_data[10*b +: 10]),
      .grant_valid         (bank_grant[b]),
      .grant_slot          (bank_slot[b]),
      .event_corrected     (bank_corrected[b]),
      .event_uncorrectable (bank_uncorrectable[b]),
      .event_saturated     (bank_saturated[b]),
      .event_lost          (bank_lost[b]),
      .lost_header         (bank_lost_header[b]),
      .lost_data           (bank_lost_data[b]),
      .response_valid      (bank_response_valid[b]),
      .response_error      (bank_response_error[b]),
      .response_data       (bank_response_data[b])
    );
  end

  assign config_take = |config_takes;

  // SHARED POOLS
  icm_shared_pool u_pool (
    .clk                 (clk),
    .rst_n               (rst_n),
    .load_valid          (load_valid),
    .load_header         (config_data[11:0]),
    .load_data           (config_data[27:12]),
    .correct_need_header (need_header),
    .correct_need_data   (need_data),
    .ask_header          (ask_header),
    .ask_data            (ask_data),
    .shared_header_ok    (shared_header_ok),
    .shared_data_ok      (shared_data_ok),
    .granted             (granted),
    .repay_header        (repay_header),
    .repay_data          (repay_data)
  );

  // GRANT COLLECTION
  logic [3:0] wave_mask;
  logic [3:0] collected_mask;

  always_comb begin
    wave_mask = collected_mask;
    for (int b = 0; b < 4; b++) begin
      if (bank_grant[b]) begin
        wave_mask[bank_slot[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected_mask <= '0;
    end else if (write_wave_valid && write_wave_last) begin
      collected_mask <= '0;
    end else if (write_wave_valid) begin
      collected_mask <= wave_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      grant_valid <= 1'b0;
      grant_mask  <= '0;
    end else begin
      grant_valid <= write_wave_valid & write_wave_last;
      if (write_wave_valid && write_wave_last) begin
        grant_mask <= wave_mask;
      end
    end
  end

  // EVENTS AND RESPONSE
  logic [6:0]  lost_header_sum;
  logic [11:0] lost_data_sum;

  always_comb begin
    lost_header_sum = '0;
    lost_data_sum   = '0;
    response_valid  = 1'b0;
    response_error  = 1'b0;
    response_data   = '0;
    for (int b = 0; b < 4; b++) begin
      lost_header_sum = lost_header_sum + {2'd0, bank_lost_header[b]};
      lost_data_sum   = lost_data_sum + {2'd0, bank_lost_data[b]};
      response_valid  = response_valid | bank_response_valid[b];
      response_error  = response_error | bank_response_error[b];
      response_data   = response_data | bank_response_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      ecc_saturated     <= '0;
      ecc_lost          <= '0;
      ecc_lost_header   <= '0;
      ecc_lost_data     <= '0;
    end else begin
      ecc_corrected     <= bank_corrected;
      ecc_uncorrectable <= bank_uncorrectable;
      ecc_saturated     <= bank_saturated;
      ecc_lost          <= bank_lost;
      ecc_lost_header   <= lost_header_sum;
      ecc_lost_data     <= lost_data_sum;
    end
  end

endmodule
