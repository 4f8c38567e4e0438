// Model of the kit clock gate ICGx1_ASAP7_75t_R, written from its Liberty statetable and GCLK function.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  import icm_fourstate_pkg::*;

  reg enable_latch;                        // IQ

  // The latch is open while CLK is low and holds while it is high. A clock of
  // unknown level leaves the latch unknown unless its input equals what it holds.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

  // An unknown enable turns the gated clock unknown. RTL registers behind it take
  // a 0 to X step as a rising edge and load anyway, so the edge is counted here.
  always @(posedge CLK) begin
    if (checking && (enable_latch !== 1'b0 && enable_latch !== 1'b1)) begin
      gate_faults = gate_faults + 1;
      if (gate_faults <= 5) begin
        $display("FOURSTATE FAIL t=%0t clock gate %m has an unknown enable", $time);
      end
    end
  end

endmodule
