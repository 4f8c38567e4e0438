// Descriptor intake of one ingress port: accept, slot decode, bank steering and the split into waves.
module icm_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        output_rst_n,
  input  logic        enable,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  input  logic        grant_sent,

  input  logic        wave_go,
  output logic        wave_valid,
  output logic        wave_last,
  output logic [3:0]  wave_sequence,
  output logic [3:0]  wave_origin,
  output logic [3:0]  op_valid,              // bank b at bit b
  output logic [7:0]  op_slot,               // bank b at [2b+1:2b]
  output logic [23:0] op_word,               // bank b at [6b+5:6b]
  output logic [7:0]  op_header,             // bank b at [2b+1:2b]
  output logic [19:0] op_data                // bank b at [5b+4:5b]
);

  logic transfer;

  assign transfer = desc_valid & desc_ready;

  // ORIGIN
  // The number of grants sent before the cycle in which desc_valid was first raised for a descriptor. Valid raised
  // again right after a transfer starts a new descriptor.
  logic       valid_before;
  logic       transfer_before;
  logic       first_cycle;
  logic [3:0] grant_count;
  logic [3:0] origin_held;
  logic [3:0] origin;

  assign first_cycle = desc_valid & (~valid_before | transfer_before);
  assign origin      = first_cycle ? grant_count : origin_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_before    <= 1'b0;
      transfer_before <= 1'b0;
      grant_count     <= '0;
      origin_held     <= '0;
    end else begin
      valid_before    <= desc_valid;
      transfer_before <= transfer;
      grant_count     <= grant_count + {3'd0, grant_sent};
      origin_held     <= origin;
    end
  end

  // ACCEPT REGISTER
  logic        accept_valid;
  logic [63:0] accept_data;
  logic [3:0]  accept_remaining;
  logic [3:0]  accept_sequence;
  logic [3:0]  accept_origin;
  logic [3:0]  transfer_count;
  logic        load_wave;
  logic        last;
  logic        next_accept_valid;

  assign next_accept_valid = transfer | (accept_valid & ~(load_wave & last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid   <= 1'b0;
      transfer_count <= '0;
    end else begin
      accept_valid   <= next_accept_valid;
      transfer_count <= transfer_count + {3'd0, transfer};
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & ~next_accept_valid;
    end
  end

  logic [3:0] picked;
  logic [3:0] slot_present;

  for (genvar k = 0; k < 4; k++) begin : g_present
    assign slot_present[k] = desc_data[16*k+15];
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      accept_data      <= desc_data;
      accept_remaining <= slot_present;
      accept_sequence  <= transfer_count;
      accept_origin    <= origin;
    end else if (load_wave) begin
      accept_remaining <= accept_remaining & ~picked;
    end
  end

  // WAVES
  // Each bank takes the lowest remaining slot that falls in it.
  logic [3:0] candidate [4];
  logic [3:0] pick [4];
  logic [1:0] pick_slot [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        candidate[b][k] = accept_remaining[k] & (accept_data[16*k+10 +: 2] == 2'(b));
      end
      pick[b]      = '0;
      pick_slot[b] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (candidate[b][k]) begin
          pick[b]      = 4'(1 << k);
          pick_slot[b] = 2'(k);
        end
      end
    end
  end

  assign picked    = pick[0] | pick[1] | pick[2] | pick[3];
  assign last      = ((accept_remaining & ~picked) == 4'd0);
  assign load_wave = accept_valid & (~wave_valid | wave_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
      op_valid   <= '0;
    end else if (load_wave) begin
      wave_valid <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        op_valid[b] <= |candidate[b];
      end
    end else if (wave_go) begin
      wave_valid <= 1'b0;
      op_valid   <= '0;
    end
  end

  logic [15:0] message [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      message[b] = accept_data[16*pick_slot[b] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (load_wave) begin
      wave_last     <= last;
      wave_sequence <= accept_sequence;
      wave_origin   <= accept_origin;
      for (int b = 0; b < 4; b++) begin
        op_slot[2*b +: 2]   <= pick_slot[b];
        op_word[6*b +: 6]   <= {message[b][14:12], message[b][9:7]};
        op_header[2*b +: 2] <= message[b][6:5];
        op_data[5*b +: 5]   <= message[b][4:0];
      end
    end
  end

endmodule
