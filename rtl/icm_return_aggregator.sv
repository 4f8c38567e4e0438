// Return aggregator: 32 egress return interfaces onto one return port per ingress port.
module icm_return_aggregator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,             // initialization has completed

  input  logic [31:0]  ret_valid,          // egress side, top pins
  output logic [31:0]  ret_ready,
  input  logic [671:0] ret_data,

  output logic [7:0]   slice_ret_valid,    // ingress side, partition pins
  input  logic [7:0]   slice_ret_ready,
  output logic [183:0] slice_ret_data
);

  logic [7:0]  head_target [32];
  logic [17:0] head_payload [32];
  logic [31:0] pop;
  logic [31:0] request [8];
  logic [31:0] grant [8];
  logic [7:0]  grant_valid;
  logic [7:0]  output_open;
  logic [17:0] selected_payload [8];
  logic [4:0]  selected_egress [8];

  // SKID BUFFERS
  for (genvar e = 0; e < 32; e++) begin : g_egress
    icm_skid_buffer u_skid (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (enable),
      .in_valid     (ret_valid[e]),
      .in_ready     (ret_ready[e]),
      .in_data      (ret_data[21*e +: 21]),
      .head_target  (head_target[e]),
      .head_payload (head_payload[e]),
      .pop          (pop[e])
    );
  end

  // REQUESTS
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int e = 0; e < 32; e++) begin
        request[q][e] = head_target[e][q];
      end
    end
  end

  // A head leaves when its ingress port's arbiter picks it and that port's output register is free.
  always_comb begin
    pop = '0;
    for (int q = 0; q < 8; q++) begin
      pop = pop | (grant[q] & {32{output_open[q]}});
    end
  end

  // ARBITERS
  for (genvar q = 0; q < 8; q++) begin : g_ingress
    icm_round_robin_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[q]),
      .advance     (output_open[q]),
      .grant       (grant[q]),
      .grant_valid (grant_valid[q])
    );
  end

  // SELECT
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      selected_payload[q] = '0;
      selected_egress[q] = '0;
      for (int e = 0; e < 32; e++) begin
        selected_payload[q] = selected_payload[q] | (head_payload[e] & {18{grant[q][e]}});
        selected_egress[q] = selected_egress[q] | (5'(e) & {5{grant[q][e]}});
      end
    end
  end

  // OUTPUT REGISTERS
  assign output_open = ~slice_ret_valid | slice_ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ret_valid <= '0;
      slice_ret_data <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (output_open[q]) begin
          slice_ret_valid[q] <= grant_valid[q];
        end
        if (output_open[q] && grant_valid[q]) begin
          slice_ret_data[23*q +: 23] <= {selected_egress[q], selected_payload[q]};
        end
      end
    end
  end

endmodule
