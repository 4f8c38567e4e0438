// Four-state reset bench of icm_slice: unknown inputs and pool words, then reset, initialization over cfg_ and traffic.
module icm_slice_fourstate_tb;

  import icm_fourstate_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int RESET_ACTED = 6;          // partition pipeline 2, output register 1, and margin
  localparam int TRAFFIC_CYCLES = 400;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd3;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic [1:0]   desc_valid = 'x;
  logic [1:0]   desc_ready;
  logic [127:0] desc_data = 'x;
  logic [1:0]   grant_valid;
  logic [7:0]   grant_mask;
  logic [1:0]   ret_valid = 'x;
  logic [1:0]   ret_ready;
  logic [45:0]  ret_data = 'x;
  logic         cfg_enable = 1'bx;
  logic         cfg_req_valid = 1'bx;
  logic [1:0]   cfg_req_op = 'x;
  logic         cfg_req_port = 1'bx;
  logic [1:0]   cfg_req_bank = 'x;
  logic [5:0]   cfg_req_word = 'x;
  logic [27:0]  cfg_req_wdata = 'x;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_error;
  logic [55:0]  cfg_rsp_rdata;
  logic [7:0]   ecc_corrected;
  logic [7:0]   ecc_uncorrectable;
  logic [7:0]   ecc_saturated;
  logic [7:0]   ecc_lost;
  logic [13:0]  ecc_lost_header;
  logic [23:0]  ecc_lost_data;
  logic         scan_en = 1'bx;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  icm_slice dut (.*);

  always #5 clk = ~clk;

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
      if ($isunknown(cfg_rsp_valid)) fail($sformatf("cfg_rsp_valid = %b", cfg_rsp_valid));
      if ($isunknown(cfg_rsp_error)) fail($sformatf("cfg_rsp_error = %b", cfg_rsp_error));
      if ($isunknown(ecc_corrected)) fail($sformatf("ecc_corrected = %b", ecc_corrected));
      if ($isunknown(ecc_uncorrectable)) fail($sformatf("ecc_uncorrectable = %b", ecc_uncorrectable));
      if ($isunknown(ecc_saturated)) fail($sformatf("ecc_saturated = %b", ecc_saturated));
      if ($isunknown(ecc_lost)) fail($sformatf("ecc_lost = %b", ecc_lost));
      // The register block adds the lost amounts in every cycle.
      if ($isunknown(ecc_lost_header)) fail($sformatf("ecc_lost_header = %b", ecc_lost_header));
      if ($isunknown(ecc_lost_data)) fail($sformatf("ecc_lost_data = %b", ecc_lost_data));
      for (int p = 0; p < 2; p++) begin
        if (grant_valid[p] === 1'b1 && $isunknown(grant_mask[4*p +: 4])) begin
          fail($sformatf("grant_mask of port %0d = %b with its grant", p, grant_mask[4*p +: 4]));
        end
      end
    end
  end

  // CONFIGURATION
  task automatic configure(input logic [1:0] op, input bit port, input logic [1:0] bank, input logic [5:0] word,
                           input logic [27:0] wdata, output logic [55:0] rdata);
    int unsigned waited = 0;
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_op = op;
    cfg_req_port = port;
    cfg_req_bank = bank;
    cfg_req_word = word;
    cfg_req_wdata = wdata;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    cfg_req_op = 'x;
    cfg_req_port = 1'bx;
    cfg_req_bank = 'x;
    cfg_req_word = 'x;
    cfg_req_wdata = 'x;
    while (cfg_rsp_valid !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail($sformatf("no response to op %0d port %0d bank %0d word %0d", op, port, bank, word));
        break;
      end
    end
    rdata = cfg_rsp_rdata;
    if (cfg_rsp_error !== 1'b0) fail($sformatf("op %0d port %0d bank %0d word %0d answered with an error", op, port, bank, word));
    if (op == OP_READ && $isunknown(rdata)) fail($sformatf("read of port %0d bank %0d word %0d gave %h", port, bank, word, rdata));
  endtask

  // TRAFFIC
  // Both ports offer descriptors of four messages in distinct banks and take
  // returns. Payloads are unknown whenever their valid is low.
  bit           driving = 1'b0;
  bit           traffic = 1'b0;
  int unsigned  accepted [2];
  int unsigned  granted [2];
  int unsigned  returned = 0;

  function automatic logic [63:0] descriptor();
    logic [63:0] data;
    for (int k = 0; k < 4; k++) begin
      data[16*k +: 16] = {1'b1, 3'($urandom_range(0, 7)), 2'(k), 3'($urandom_range(0, 7)), 2'd1, 5'd2};
    end
    return data;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (grant_valid[p] === 1'b1) granted[p]++;
      if (driving && desc_valid[p] && desc_ready[p]) accepted[p]++;
      if (driving && ret_valid[p] && ret_ready[p]) returned++;
    end
  end

  // A valid stays up until its transfer, also when the traffic stops.
  always @(posedge clk) begin
    #1;
    if (driving) begin
      for (int p = 0; p < 2; p++) begin
        if (!desc_valid[p] || desc_ready[p]) begin
          desc_valid[p] = traffic && $urandom_range(0, 3) != 0;
          desc_data[64*p +: 64] = desc_valid[p] ? descriptor() : 'x;
        end
        if (!ret_valid[p] || ret_ready[p]) begin
          ret_valid[p] = traffic && $urandom_range(0, 3) == 0;
          ret_data[23*p +: 23] = ret_valid[p] ? {5'($urandom_range(0, 31)), 3'($urandom_range(0, 7)), 5'd1, 10'd2} : 'x;
        end
      end
    end
  end

  // SEQUENCE
  logic [55:0] word;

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
    cfg_enable = 1'b0;
    cfg_req_valid = 1'b0;
    scan_en = 1'b0;
    driving = 1'b1;
    repeat (4) @(negedge clk);

    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 64; w++) begin
          configure(OP_WRITE, 1'(p), 2'(b), 6'(w), {16'd1000, 12'd40}, word);
        end
      end
      configure(OP_LOAD, 1'(p), 'x, 'x, {16'd4000, 12'd200}, word);
    end
    configure(OP_READ, 1'b1, 2'd2, 6'd17, 'x, word);
    if (word !== {16'd0, 16'd1000, 12'd0, 12'd40}) fail($sformatf("word 17 of port 1 bank 2 reads %h", word));

    @(negedge clk);
    cfg_enable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16 && (desc_ready !== 2'b11 || ret_ready !== 2'b11); wait_cycles++) begin
      @(negedge clk);
    end
    if (desc_ready !== 2'b11 || ret_ready !== 2'b11) fail("ports not ready after cfg_enable");

    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    configure(OP_READ, 1'b0, 2'd1, 6'd42, 'x, word);
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    traffic = 1'b0;
    repeat (60) @(negedge clk);
    if (desc_valid !== '0 || ret_valid !== '0) fail("offers still pending after the traffic stopped");

    // SUMMARY
    for (int p = 0; p < 2; p++) begin
      $display("FOURSTATE port %0d accepted %0d granted %0d", p, accepted[p], granted[p]);
      if (accepted[p] < 20) fail($sformatf("port %0d accepted only %0d descriptors", p, accepted[p]));
      if (granted[p] != accepted[p]) fail($sformatf("port %0d has %0d grants for %0d descriptors", p, granted[p], accepted[p]));
    end
    $display("FOURSTATE returns accepted %0d", returned);
    if (returned < 10) fail($sformatf("only %0d returns accepted", returned));
    if (gate_faults != 0) fail($sformatf("%0d clock edges reached gates with an unknown enable", gate_faults));
    if (failures == 0) begin
      $display("FOURSTATE PASS icm_slice %0d cycles, control outputs known from cycle %0d", cycle, 4 + RESET_ACTED);
    end else begin
      $display("FOURSTATE FAIL icm_slice %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    fail("time-out");
    $display("FOURSTATE FAIL icm_slice %0d failures", failures);
    $finish;
  end

endmodule
