// Four-state reset bench of icm_quadrant: unknown inputs and pool words, then reset, AHB-Lite initialization and traffic.
module icm_fourstate_tb;

  import icm_fourstate_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int RESET_ACTED = 8;          // top pipeline 2, partition 2, output register 1, and margin
  localparam int TRAFFIC_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic [7:0]   desc_valid = 'x;
  logic [7:0]   desc_ready;
  logic [511:0] desc_data = 'x;
  logic [7:0]   grant_valid;
  logic [31:0]  grant_mask;
  logic [31:0]  ret_valid = 'x;
  logic [31:0]  ret_ready;
  logic [671:0] ret_data = 'x;
  logic         ahb_hsel = 1'bx;
  logic [15:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'bx;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  bit           hready_follows = 1'b0;

  icm_quadrant dut (.*);

  always #5 clk = ~clk;

  // The only slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = hready_follows ? ahb_hreadyout : 1'bx;

  // CONTROL OUTPUT CHECK
  int unsigned cycle = 0;
  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FOURSTATE FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(desc_ready)) fail($sformatf("desc_ready = %b", desc_ready));
      if ($isunknown(grant_valid)) fail($sformatf("grant_valid = %b", grant_valid));
      if ($isunknown(ret_ready)) fail($sformatf("ret_ready = %b", ret_ready));
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout = %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp = %b", ahb_hresp));
      for (int q = 0; q < 8; q++) begin
        if (grant_valid[q] === 1'b1 && $isunknown(grant_mask[4*q +: 4])) begin
          fail($sformatf("grant_mask of port %0d = %b with its grant", q, grant_mask[4*q +: 4]));
        end
      end
    end
  end

  // AHB-LITE
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int unsigned waited = 0;
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail($sformatf("address phase to 0x%04h never accepted", address));
        break;
      end
    end
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail($sformatf("data phase to 0x%04h never completed", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write && $isunknown(rdata)) begin
      fail($sformatf("read of 0x%04h returned %h", address, rdata));
    end
    @(posedge clk);
    #1 ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    if (error) fail($sformatf("write of 0x%04h answered with ERROR", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    ahb_transfer(1'b0, address, 'x, rdata, error);
    if (error) fail($sformatf("read of 0x%04h answered with ERROR", address));
  endtask

  // TRAFFIC
  // Every port offers descriptors of four messages in distinct banks, and a
  // quarter of the egress ports return credits. Payloads are unknown whenever
  // their valid is low.
  bit           driving = 1'b0;
  bit           traffic = 1'b0;
  int unsigned  accepted [8];
  int unsigned  granted [8];
  int unsigned  returned = 0;

  function automatic logic [63:0] descriptor();
    logic [63:0] data;
    for (int k = 0; k < 4; k++) begin
      data[16*k +: 16] = {1'b1, 3'($urandom_range(0, 7)), 2'(k), 3'($urandom_range(0, 7)), 2'd1, 5'd2};
    end
    return data;
  endfunction

  always @(negedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (grant_valid[q] === 1'b1) granted[q]++;
    end
    if (driving) begin
      for (int q = 0; q < 8; q++) begin
        if (desc_valid[q] && desc_ready[q]) accepted[q]++;
      end
      for (int e = 0; e < 32; e++) begin
        if (ret_valid[e] && ret_ready[e]) returned++;
      end
    end
  end

  // A valid stays up until its transfer, also when the traffic stops.
  always @(posedge clk) begin
    #1;
    if (driving) begin
      for (int q = 0; q < 8; q++) begin
        if (!desc_valid[q] || desc_ready[q]) begin
          desc_valid[q] = traffic && $urandom_range(0, 3) != 0;
          desc_data[64*q +: 64] = desc_valid[q] ? descriptor() : 'x;
        end
      end
      for (int e = 0; e < 32; e += 4) begin
        if (!ret_valid[e] || ret_ready[e]) begin
          ret_valid[e] = traffic && $urandom_range(0, 3) == 0;
          ret_data[21*e +: 21] = ret_valid[e] ? {3'($urandom_range(0, 7)), 3'($urandom_range(0, 7)), 5'd1, 10'd2} : 'x;
        end
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;

  initial begin
    repeat (4) @(negedge clk);

    rst_n = 1'b0;
    repeat (RESET_ACTED) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(negedge clk);

    // Handshakes go idle as reset ends, and payloads stay unknown.
    rst_n = 1'b1;
    desc_valid = '0;
    ret_valid = '0;
    driving = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    scan_en = 1'b0;
    hready_follows = 1'b1;

    // The first write comes in the first cycle after reset and is held until the logic wakes.
    for (int c = 0; c < 8; c++) begin
      ahb_write(16'h0040 + 16'(4*c), {4'd0, 16'd1000, 12'd40});
    end
    ahb_read(16'h0040, value);
    if (value !== {4'd0, 16'd1000, 12'd40}) fail($sformatf("DEDICATED[0] reads %h", value));
    for (int q = 0; q < 8; q++) begin
      ahb_write(16'h0060 + 16'(4*q), {4'd0, 16'd4000, 12'd200});
    end
    ahb_write(16'h0008, 32'd1);

    value = '0;
    for (int poll = 0; poll < 400 && value[0] !== 1'b1; poll++) begin
      repeat (20) @(negedge clk);
      ahb_read(16'h0004, value);
    end
    if (value[0] !== 1'b1) fail("initialization did not complete");

    for (int wait_cycles = 0; wait_cycles < 32 && (desc_ready !== 8'hFF || ret_ready !== '1); wait_cycles++) begin
      @(negedge clk);
    end
    if (desc_ready !== 8'hFF || ret_ready !== '1) fail($sformatf("ports not ready after initialization: desc_ready %b", desc_ready));

    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    ahb_write(16'h0080, {21'd0, 3'd5, 5'd9, 3'd3});
    ahb_read(16'h0084, value);
    ahb_read(16'h0010, value);
    if (value !== '0) fail($sformatf("ERR_CORRECTED reads %h", value));
    ahb_read(16'h0014, value);
    if (value !== '0) fail($sformatf("ERR_UNCORRECTABLE reads %h", value));
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    traffic = 1'b0;
    repeat (60) @(negedge clk);
    if (desc_valid !== '0 || ret_valid !== '0) fail("offers still pending after the traffic stopped");

    // SUMMARY
    for (int q = 0; q < 8; q++) begin
      $display("FOURSTATE port %0d accepted %0d granted %0d", q, accepted[q], granted[q]);
      if (accepted[q] < 20) fail($sformatf("port %0d accepted only %0d descriptors", q, accepted[q]));
      if (granted[q] != accepted[q]) fail($sformatf("port %0d has %0d grants for %0d descriptors", q, granted[q], accepted[q]));
    end
    $display("FOURSTATE returns accepted %0d", returned);
    if (returned < 10) fail($sformatf("only %0d returns accepted", returned));
    if (gate_faults != 0) fail($sformatf("%0d clock edges reached gates with an unknown enable", gate_faults));
    if (failures == 0) begin
      $display("FOURSTATE PASS icm_quadrant %0d cycles, control outputs known from cycle %0d", cycle, 4 + RESET_ACTED);
    end else begin
      $display("FOURSTATE FAIL icm_quadrant %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    fail("time-out");
    $display("FOURSTATE FAIL icm_quadrant %0d failures", failures);
    $finish;
  end

endmodule
