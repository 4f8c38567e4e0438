// Partition of two ingress ports with their pool banks, shared pools and configuration slave.
module icm_slice #(
  parameter int RETURN_QUEUE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   desc_valid,
  output logic [1:0]   desc_ready,
  input  logic [127:0] desc_data,
  output logic [1:0]   grant_valid,
  output logic [7:0]   grant_mask,

  input  logic [1:0]   ret_valid,
  output logic [1:0]   ret_ready,
  input  logic [45:0]  ret_data,

  input  logic         cfg_enable,
  input  logic         cfg_req_valid,
  input  logic [1:0]   cfg_req_op,
  input  logic         cfg_req_port,
  input  logic [1:0]   cfg_req_bank,
  input  logic [5:0]   cfg_req_word,
  input  logic [27:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_error,
  output logic [55:0]  cfg_rsp_rdata,

  output logic [7:0]   ecc_corrected,
  output logic [7:0]   ecc_uncorrectable,
  output logic [7:0]   ecc_saturated,
  output logic [7:0]   ecc_lost,
  output logic [13:0]  ecc_lost_header,
  output logic [23:0]  ecc_lost_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [1:0] OP_LOAD = 2'd3;

  // RESET
  // The pipeline asserts one edge after rst_n is sampled low. Output registers also take rst_n itself, so that
  // every port is quiet from that edge on.
  logic local_rst_n;
  logic output_rst_n;

  icm_reset_pipe u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (local_rst_n)
  );

  assign output_rst_n = rst_n & local_rst_n;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // CONFIGURATION PINS
  logic        enable;
  logic        request_valid;
  logic [1:0]  request_op;
  logic        request_port;
  logic [1:0]  request_bank;
  logic [5:0]  request_word;
  logic [27:0] request_data;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      enable        <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      enable        <= cfg_enable;
      request_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op   <= cfg_req_op;
    request_port <= cfg_req_port;
    request_bank <= cfg_req_bank;
    request_word <= cfg_req_word;
    request_data <= cfg_req_wdata;
  end

  // CONFIGURATION SLAVE
  // The request is held until its response, and the banks read its op and data from here.
  logic        config_busy;
  logic        config_issued;
  logic [1:0]  config_op;
  logic        config_port;
  logic [1:0]  config_bank;
  logic [5:0]  config_word;
  logic [27:0] config_data;
  logic [1:0]  config_take;
  logic [1:0]  load_valid;
  logic        load_request;
  logic        bank_request;
  logic [1:0]  port_response_valid;
  logic [1:0]  port_response_error;
  logic [55:0] port_response_data [2];

  assign load_request = request_valid & (request_op == OP_LOAD);
  assign bank_request = request_valid & (request_op != OP_LOAD);
  assign load_valid   = {load_request & request_port, load_request & ~request_port};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      config_busy   <= 1'b0;
      config_issued <= 1'b0;
    end else if (bank_request) begin
      config_busy   <= 1'b1;
      config_issued <= 1'b0;
    end else begin
      if (|port_response_valid) begin
        config_busy <= 1'b0;
      end
      if (|config_take) begin
        config_issued <= 1'b1;
      end
    end
  end

  // A load of the shared pools takes its data straight from the pin register.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      config_op   <= request_op;
      config_port <= request_port;
      config_bank <= request_bank;
      config_word <= request_word;
      config_data <= request_data;
    end
  end

  logic [27:0] port_config_data;

  assign port_config_data = load_request ? request_data : config_data;

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= load_request | (|port_response_valid);
      cfg_rsp_error <= |port_response_error;
      cfg_rsp_rdata <= port_response_data[0] | port_response_data[1];
    end
  end

  // PORTS
  for (genvar p = 0; p < 2; p++) begin : g_port
    icm_port #(
      .RETURN_QUEUE_DEPTH (RETURN_QUEUE_DEPTH)
    ) u_port (
      .clk               (clk),
      .rst_n             (local_rst_n),
      .output_rst_n      (output_rst_n),
      .scan_en           (scan_en),
      .enable            (enable),
      .desc_valid        (desc_valid[p]),
      .desc_data         (desc_data[64*p +: 64]),
      .desc_ready        (desc_ready[p]),
      .grant_valid       (grant_valid[p]),
      .grant_mask        (grant_mask[4*p +: 4]),
      .ret_valid         (ret_valid[p]),
      .ret_data          (ret_data[23*p +: 23]),
      .ret_ready         (ret_ready[p]),
      .config_waiting    (config_busy & ~config_issued & (config_port == 1'(p))),
      .config_op         (config_op),
      .config_bank       (config_bank),
      .config_word       (config_word),
      .config_data       (port_config_data),
      .config_take       (config_take[p]),
      .load_valid        (load_valid[p]),
      .response_valid    (port_response_valid[p]),
      .response_error    (port_response_error[p]),
      .response_data     (port_response_data[p]),
      .ecc_corrected     (ecc_corrected[4*p +: 4]),
      .ecc_uncorrectable (ecc_uncorrectable[4*p +: 4]),
      .ecc_saturated     (ecc_saturated[4*p +: 4]),
      .ecc_lost          (ecc_lost[4*p +: 4]),
      .ecc_lost_header   (ecc_lost_header[7*p +: 7]),
      .ecc_lost_data     (ecc_lost_data[12*p +: 12])
    );
  end

endmodule
