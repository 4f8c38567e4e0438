// Two-entry skid buffer for the returns of one egress port.
module icm_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,          // returns are accepted
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [20:0] in_data,         // top return format
  output logic [7:0]  head_target,     // one-hot ingress port of the head, zero when empty
  output logic [17:0] head_payload,    // channel, header and data credits
  input  logic        pop
);

  logic        spare_valid;
  logic [20:0] spare_data;
  logic        push;
  logic        head_open;
  logic        spare_valid_next;
  logic [7:0]  in_target;
  logic [7:0]  spare_target;

  assign push = in_valid && in_ready;
  assign head_open = !(|head_target) || pop;
  assign in_target = 8'd1 << in_data[20:18];
  assign spare_target = 8'd1 << spare_data[20:18];

  // The spare entry fills only while the head is held, and empties into the head first.
  assign spare_valid_next = head_open ? 1'b0 : (spare_valid || push);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_open) begin
        if (spare_valid) begin
          head_target <= spare_target;
        end else if (push) begin
          head_target <= in_target;
        end else begin
          head_target <= '0;
        end
      end
      spare_valid <= spare_valid_next;
      in_ready <= enable && !spare_valid_next;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (head_open && (spare_valid || push)) begin
      head_payload <= spare_valid ? spare_data[17:0] : in_data[17:0];
    end
    if (push && !head_open) begin
      spare_data <= in_data;
    end
  end

endmodule
