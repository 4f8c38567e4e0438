// One pool bank of an ingress port: issue, read, correct, check and write of its pool words.
module icm_bank #(
  parameter int RETURN_QUEUE_DEPTH = 4,
  parameter int SHADOW_ENTRIES     = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wave_op_valid,
  input  logic [1:0]  wave_slot,
  input  logic [5:0]  wave_word,
  input  logic [1:0]  wave_header,
  input  logic [4:0]  wave_data,
  input  logic        wave_go,
  output logic        wave_hold,

  input  logic        port_active,            // a wave of the port is in the read or correct stage
  input  logic        correct_wave_valid,
  input  logic [3:0]  correct_sequence,
  input  logic [3:0]  correct_origin,

  input  logic        config_waiting,
  input  logic [1:0]  config_op,
  input  logic [5:0]  config_word,
  input  logic [27:0] config_data,
  output logic        config_take,

  input  logic        return_valid,
  input  logic [20:0] return_entry,           // word [20:15], header [14:10], data [9:0]
  output logic        return_room_one,
  output logic        return_room_two,

  output logic [1:0]  need_header,
  output logic [4:0]  need_data,
  output logic        ask_header,
  output logic        ask_data,
  input  logic        shared_header_ok,
  input  logic        shared_data_ok,
  output logic        granted,
  output logic [4:0]  repay_header,
  output logic [9:0]  repay_data,

  output logic        grant_valid,
  output logic [1:0]  grant_slot,
  output logic        event_corrected,
  output logic        event_uncorrectable,
  output logic        event_saturated,
  output logic        event_lost,
  output logic [4:0]  lost_header,
  output logic [9:0]  lost_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [55:0] response_data
);

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_INVERT = 2'd2;

  logic gated_clk;

  // RETURN QUEUE
  logic        queue_empty;
  logic [20:0] queue_head;
  logic        return_waiting;
  logic        issue_return;
  logic        bypass;
  logic        dequeue;
  logic        enqueue;
  logic [20:0] return_source;

  assign return_waiting = ~queue_empty | return_valid;
  assign bypass         = issue_return & queue_empty;
  assign dequeue        = issue_return & ~queue_empty;
  assign enqueue        = return_valid & ~bypass;
  assign return_source  = queue_empty ? return_entry : queue_head;

  icm_return_queue #(
    .DEPTH (RETURN_QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enqueue       (enqueue),
    .enqueue_entry (return_entry),
    .dequeue       (dequeue),
    .head_entry    (queue_head),
    .empty         (queue_empty),
    .room_one      (return_room_one),
    .room_two      (return_room_two)
  );

  // ISSUE
  // A waiting return or configuration op takes the slot after two debits in a row. An invert blocks the bank for
  // four cycles, so that no younger op forwards from a codeword whose check bits it has broken on purpose.
  logic [1:0] debit_run;
  logic [2:0] block_count;
  logic       blocked;
  logic       forced;
  logic       issue_debit;
  logic       issue_config;
  logic       issue_valid;

  assign blocked      = (block_count != 3'd0);
  assign forced       = wave_op_valid & (debit_run == 2'd2) & (config_waiting | return_waiting);
  assign wave_hold    = wave_op_valid & (forced | blocked);
  assign issue_debit  = wave_go & wave_op_valid;
  assign issue_config = ~issue_debit & ~blocked & config_waiting;
  assign issue_return = ~issue_debit & ~issue_config & ~blocked & return_waiting;
  assign issue_valid  = issue_debit | issue_config | issue_return;
  assign config_take  = issue_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_run   <= '0;
      block_count <= '0;
    end else begin
      debit_run <= issue_debit ? ((debit_run == 2'd2) ? 2'd2 : debit_run + 2'd1) : 2'd0;
      if (issue_config && (config_op == OP_INVERT)) begin
        block_count <= 3'd4;
      end else if (blocked) begin
        block_count <= block_count - 3'd1;
      end
    end
  end

  logic [5:0] issue_word;
  logic [4:0] issue_header;
  logic [9:0] issue_data;

  always_comb begin
    issue_word   = return_source[20:15];
    issue_header = return_source[14:10];
    issue_data   = return_source[9:0];
    if (issue_debit) begin
      issue_word   = wave_word;
      issue_header = {3'd0, wave_header};
      issue_data   = {5'd0, wave_data};
    end else if (issue_config) begin
      issue_word   = config_word;
      issue_header = '0;
      issue_data   = '0;
    end
  end

  // CLOCK GATE
  logic read_valid;
  logic correct_valid;
  logic check_valid;
  logic result_valid;
  logic history1_valid;
  logic history2_valid;

  icm_clock_gate u_gate (
    .clk       (clk),
    .enable    (issue_valid | read_valid | correct_valid | check_valid | result_valid | history1_valid
                | history2_valid | port_active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // POOL RAM
  logic [63:0] raw_read;
  logic        write_enable;
  logic [5:0]  result_word;
  logic [63:0] write_codeword;

  icm_pool_ram u_ram (
    .clk           (clk),
    .read_enable   (issue_valid),
    .read_address  (issue_word),
    .read_data     (raw_read),
    .write_enable  (write_enable),
    .write_address (result_word),
    .write_data    (write_codeword)
  );

  // READ STAGE
  logic       read_debit;
  logic       read_return;
  logic       read_config;
  logic [5:0] read_word;
  logic [4:0] read_header;
  logic [9:0] read_data;
  logic [1:0] read_slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_debit  <= 1'b0;
      read_return <= 1'b0;
      read_config <= 1'b0;
    end else begin
      read_valid  <= issue_valid;
      read_debit  <= issue_debit;
      read_return <= issue_return;
      read_config <= issue_config;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_word   <= issue_word;
    read_header <= issue_header;
    read_data   <= issue_data;
    read_slot   <= wave_slot;
  end

  // Forwarding selects, one stage early: the ops one, two, three and four issues ahead.
  logic [5:0] correct_word;
  logic [5:0] check_word;
  logic [5:0] history1_word;
  logic       match_check;
  logic       match_result;
  logic       match_history1;
  logic       match_history2;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      match_check    <= 1'b0;
      match_result   <= 1'b0;
      match_history1 <= 1'b0;
      match_history2 <= 1'b0;
    end else begin
      match_check    <= read_valid & correct_valid & (correct_word == read_word);
      match_result   <= read_valid & check_valid & (check_word == read_word);
      match_history1 <= read_valid & result_valid & (result_word == read_word);
      match_history2 <= read_valid & history1_valid & (history1_word == read_word);
    end
  end

  // CORRECT STAGE
  logic        correct_debit;
  logic        correct_return;
  logic        correct_config;
  logic [4:0]  correct_header;
  logic [9:0]  correct_data;
  logic [1:0]  correct_slot;
  logic [63:0] correct_raw;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      correct_valid  <= 1'b0;
      correct_debit  <= 1'b0;
      correct_return <= 1'b0;
      correct_config <= 1'b0;
    end else begin
      correct_valid  <= read_valid;
      correct_debit  <= read_debit;
      correct_return <= read_return;
      correct_config <= read_config;
    end
  end

  always_ff @(posedge gated_clk) begin
    correct_word   <= read_word;
    correct_header <= read_header;
    correct_data   <= read_data;
    correct_slot   <= read_slot;
    correct_raw    <= raw_read;
  end

  logic [55:0] corrected_counts;
  logic        single_error;
  logic        double_error;

  icm_ecc_correct u_correct (
    .raw           (correct_raw),
    .data          (corrected_counts),
    .corrected     (single_error),
    .uncorrectable (double_error)
  );

  logic [55:0] result_counts;
  logic        result_poison;
  logic        result_denied;
  logic [55:0] history1_counts;
  logic        history1_poison;
  logic [55:0] history2_counts;
  logic        history2_poison;

  logic [55:0] forward_counts;
  logic        forward_poison;
  logic        forward_any;
  logic        from_ram;
  logic        shadow_match;
  logic        config_write;

  always_comb begin
    forward_counts = corrected_counts;
    forward_poison = double_error;
    if (match_result) begin
      forward_counts = result_counts;
      forward_poison = result_poison;
    end else if (match_history1) begin
      forward_counts = history1_counts;
      forward_poison = history1_poison;
    end else if (match_history2) begin
      forward_counts = history2_counts;
      forward_poison = history2_poison;
    end
  end

  // Syndrome, correction and events count only for an op that takes its word from the RAM, because a forwarding
  // op may have read at the edge of an older write.
  assign config_write = correct_config & (config_op == OP_WRITE);
  assign forward_any  = match_check | match_result | match_history1 | match_history2;
  assign from_ram     = correct_valid & ~forward_any & ~config_write;

  assign need_header = (correct_valid & correct_debit) ? correct_header[1:0] : 2'd0;
  assign need_data   = (correct_valid & correct_debit) ? correct_data[4:0] : 5'd0;

  // CHECK STAGE
  logic        result_config;
  logic        result_granted;
  logic [1:0]  result_slot;
  logic [3:0]  result_sequence;
  logic        result_corrected;
  logic        result_uncorrectable;
  logic        result_saturated;
  logic        result_lost;
  logic [4:0]  result_lost_header;
  logic [9:0]  result_lost_data;

  icm_bank_check u_check (
    .clk                   (gated_clk),
    .rst_n                 (rst_n),
    .correct_valid         (correct_valid),
    .correct_debit         (correct_debit),
    .correct_return        (correct_return),
    .correct_config        (correct_config),
    .correct_word          (correct_word),
    .correct_header        (correct_header),
    .correct_data          (correct_data),
    .correct_slot          (correct_slot),
    .correct_sequence      (correct_sequence),
    .correct_counts        (forward_counts),
    .correct_poison        (forward_poison),
    .correct_shadow        (shadow_match | (match_result & result_denied)),
    .correct_forward       (match_check),
    .correct_corrected     (from_ram & single_error),
    .correct_uncorrectable (from_ram & double_error),
    .config_op             (config_op),
    .config_data           (config_data),
    .ask_header            (ask_header),
    .ask_data              (ask_data),
    .shared_header_ok      (shared_header_ok),
    .shared_data_ok        (shared_data_ok),
    .granted               (granted),
    .check_valid           (check_valid),
    .check_word            (check_word),
    .result_valid          (result_valid),
    .result_config         (result_config),
    .result_word           (result_word),
    .result_counts         (result_counts),
    .result_poison         (result_poison),
    .result_denied         (result_denied),
    .result_granted        (result_granted),
    .result_slot           (result_slot),
    .result_sequence       (result_sequence),
    .result_repay_header   (repay_header),
    .result_repay_data     (repay_data),
    .result_corrected      (result_corrected),
    .result_uncorrectable  (result_uncorrectable),
    .result_saturated      (result_saturated),
    .result_lost           (result_lost),
    .result_lost_header    (result_lost_header),
    .result_lost_data      (result_lost_data)
  );

  // DENIAL SHADOW
  // Denials of the last two checks reach the op through the forwarded result, older ones through the table.
  icm_shadow_table #(
    .ENTRIES (SHADOW_ENTRIES)
  ) u_shadow (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .insert_valid    (result_valid & result_denied),
    .insert_word     (result_word),
    .insert_sequence (result_sequence),
    .purge_valid     (correct_wave_valid),
    .purge_origin    (correct_origin),
    .lookup_word     (correct_word),
    .lookup_origin   (correct_origin),
    .lookup_match    (shadow_match)
  );

  // HISTORY
  // Results of the two ops before the one in the result register, which wrote at or after the read of the op now
  // being corrected.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= result_valid;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    history1_word   <= result_word;
    history1_counts <= result_counts;
    history1_poison <= result_poison;
    history2_counts <= history1_counts;
    history2_poison <= history1_poison;
  end

  // WRITE STAGE
  logic [7:0]  check_bits;
  logic [63:0] flip;
  logic        result_invert;

  icm_ecc_encode u_encode (
    .data  (result_counts),
    .check (check_bits)
  );

  assign result_invert = result_config & (config_op == OP_INVERT);

  always_comb begin
    flip = '0;
    if (result_invert && config_data[6]) begin
      flip[config_data[5:0]] = 1'b1;
    end
    if (result_invert && config_data[14]) begin
      flip[config_data[13:8]] = ~flip[config_data[13:8]];
    end
  end

  assign write_enable   = result_valid & ~result_poison;
  assign write_codeword = {check_bits, result_counts} ^ flip;

  assign grant_valid         = result_valid & result_granted;
  assign grant_slot          = result_slot;
  assign event_corrected     = result_valid & result_corrected;
  assign event_uncorrectable = result_valid & result_uncorrectable;
  assign event_saturated     = result_valid & result_saturated;
  assign event_lost          = result_valid & result_lost;
  assign lost_header         = event_lost ? result_lost_header : 5'd0;
  assign lost_data           = event_lost ? result_lost_data : 10'd0;

  assign response_valid = result_valid & result_config;
  assign response_error = response_valid & result_poison & (config_op != OP_WRITE);
  assign response_data  = (response_valid && (config_op == OP_READ) && !result_poison) ? result_counts : 56'd0;

endmodule
