// Error event counters, summed over the four partitions and saturating at 32 bits.
module icm_error_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ecc_corrected,       // partition s at [8s+7:8s]
  input  logic [31:0] ecc_uncorrectable,
  input  logic [31:0] ecc_saturated,
  input  logic [31:0] ecc_lost,
  input  logic [55:0] ecc_lost_header,     // ingress port q at [7q+6:7q]
  input  logic [95:0] ecc_lost_data,       // ingress port q at [12q+11:12q]
  output logic [31:0] corrected_count,
  output logic [31:0] uncorrectable_count,
  output logic [31:0] saturated_count,
  output logic [31:0] lost_count,
  output logic [31:0] lost_header_count,
  output logic [31:0] lost_data_count
);

  logic [5:0]  corrected_events;
  logic [5:0]  uncorrectable_events;
  logic [5:0]  saturated_events;
  logic [5:0]  lost_events;
  logic [9:0]  lost_header_credits;
  logic [14:0] lost_data_credits;
  logic [5:0]  corrected_sum;
  logic [5:0]  uncorrectable_sum;
  logic [5:0]  saturated_sum;
  logic [5:0]  lost_sum;
  logic [9:0]  lost_header_sum;
  logic [14:0] lost_data_sum;

  // PER-CYCLE SUMS
  always_comb begin
    corrected_sum = '0;
    uncorrectable_sum = '0;
    saturated_sum = '0;
    lost_sum = '0;
    for (int i = 0; i < 32; i++) begin
      corrected_sum = corrected_sum + 6'(ecc_corrected[i]);
      uncorrectable_sum = uncorrectable_sum + 6'(ecc_uncorrectable[i]);
      saturated_sum = saturated_sum + 6'(ecc_saturated[i]);
      lost_sum = lost_sum + 6'(ecc_lost[i]);
    end
    lost_header_sum = '0;
    lost_data_sum = '0;
    for (int q = 0; q < 8; q++) begin
      lost_header_sum = lost_header_sum + 10'(ecc_lost_header[7*q +: 7]);
      lost_data_sum = lost_data_sum + 15'(ecc_lost_data[12*q +: 12]);
    end
  end

  // The sums are registered before the 32-bit adds, because the event wires come from the far partitions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
      saturated_events <= '0;
      lost_events <= '0;
      lost_header_credits <= '0;
      lost_data_credits <= '0;
    end else begin
      corrected_events <= corrected_sum;
      uncorrectable_events <= uncorrectable_sum;
      saturated_events <= saturated_sum;
      lost_events <= lost_sum;
      lost_header_credits <= lost_header_sum;
      lost_data_credits <= lost_data_sum;
    end
  end

  // COUNTERS
  icm_saturating_counter #(
    .ADD_WIDTH (6)
  ) u_corrected (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (corrected_events),
    .count  (corrected_count)
  );

  icm_saturating_counter #(
    .ADD_WIDTH (6)
  ) u_uncorrectable (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (uncorrectable_events),
    .count  (uncorrectable_count)
  );

  icm_saturating_counter #(
    .ADD_WIDTH (6)
  ) u_saturated (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (saturated_events),
    .count  (saturated_count)
  );

  icm_saturating_counter #(
    .ADD_WIDTH (6)
  ) u_lost (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (lost_events),
    .count  (lost_count)
  );

  icm_saturating_counter #(
    .ADD_WIDTH (10)
  ) u_lost_header (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (lost_header_credits),
    .count  (lost_header_count)
  );

  icm_saturating_counter #(
    .ADD_WIDTH (15)
  ) u_lost_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount (lost_data_credits),
    .count  (lost_data_count)
  );

endmodule
