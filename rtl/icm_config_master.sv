// Configuration request register for one partition, with one request outstanding.
module icm_config_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [1:0]  command_op,
  input  logic        command_port,
  input  logic [1:0]  command_bank,
  input  logic [5:0]  command_word,
  input  logic [27:0] command_wdata,
  output logic        response_valid,

  output logic        cfg_req_valid,
  output logic [1:0]  cfg_req_op,
  output logic        cfg_req_port,
  output logic [1:0]  cfg_req_bank,
  output logic [5:0]  cfg_req_word,
  output logic [27:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid
);

  logic outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      cfg_req_op <= '0;
      cfg_req_port <= 1'b0;
      cfg_req_bank <= '0;
      cfg_req_word <= '0;
      cfg_req_wdata <= '0;
      outstanding <= 1'b0;
    end else begin
      cfg_req_valid <= command_valid;
      if (command_valid) begin
        cfg_req_op <= command_op;
        cfg_req_port <= command_port;
        cfg_req_bank <= command_bank;
        cfg_req_word <= command_word;
        cfg_req_wdata <= command_wdata;
        outstanding <= 1'b1;
      end else if (cfg_rsp_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign response_valid = cfg_rsp_valid && outstanding;

endmodule
