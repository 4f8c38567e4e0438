// Initialization sequencer: steps the four partitions together through every pool word, then the shared pools.
module icm_init_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] response,             // per partition
  output logic       started,
  output logic       capture,              // take the copy of the sizes
  output logic       busy,
  output logic       done,
  output logic       issue,                // send issue_step to every partition
  output logic [9:0] issue_step            // 0 to 511 pool words {port, bank, word}, 512 and 513 shared pools
);

  localparam logic [9:0] LAST_STEP = 10'd513;

  logic       kick;
  logic [9:0] step;                        // in flight, all ones before the first
  logic [3:0] waiting;
  logic [3:0] waiting_next;
  logic       step_complete;

  assign waiting_next = waiting & ~response;
  assign step_complete = busy && |waiting && !(|waiting_next);
  assign issue = kick || (step_complete && step != LAST_STEP);
  assign issue_step = step + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      capture <= 1'b0;
      kick <= 1'b0;
      waiting <= '0;
      step <= '1;
    end else begin
      capture <= start && !started;
      kick <= capture;
      if (start && !started) begin
        started <= 1'b1;
        busy <= 1'b1;
      end
      if (issue) begin
        waiting <= 4'hF;
        step <= issue_step;
      end else begin
        waiting <= waiting_next;
      end
      if (step_complete && step == LAST_STEP) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
