// Return queue of one pool bank, behind its own clock gate.
module icm_return_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enqueue,
  input  logic [20:0] enqueue_entry,
  input  logic        dequeue,
  output logic [20:0] head_entry,
  output logic        empty,
  output logic        room_one,      // one more entry fits after this cycle
  output logic        room_two       // two more entries fit after this cycle
);

  logic gated_clk;

  // Reset enables the gate so that the pointers see their reset.
  icm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enqueue | dequeue | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  localparam int POINTER_WIDTH = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;

  logic [20:0]              entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [3:0]  count;
  logic [3:0]  next_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= next_count;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (enqueue) begin
      entries[write_pointer] <= enqueue_entry;
    end
  end

  assign next_count = count + {3'd0, enqueue} - {3'd0, dequeue};
  assign head_entry = entries[read_pointer];
  assign empty      = (count == 4'd0);
  assign room_one   = (next_count <= 4'(DEPTH - 1));
  assign room_two   = (next_count <= 4'(DEPTH - 2));

endmodule
