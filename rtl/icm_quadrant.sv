// Gascoyne-ICM quadrant: four partitions, the return aggregator and the register block.
module icm_quadrant (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   desc_valid,
  output logic [7:0]   desc_ready,
  input  logic [511:0] desc_data,
  output logic [7:0]   grant_valid,
  output logic [31:0]  grant_mask,

  input  logic [31:0]  ret_valid,
  output logic [31:0]  ret_ready,
  input  logic [671:0] ret_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         local_rst_n;
  logic         cfg_enable;
  logic [7:0]   slice_ret_valid;
  logic [7:0]   slice_ret_ready;
  logic [183:0] slice_ret_data;
  logic [3:0]   cfg_req_valid;
  logic [7:0]   cfg_req_op;
  logic [3:0]   cfg_req_port;
  logic [7:0]   cfg_req_bank;
  logic [23:0]  cfg_req_word;
  logic [111:0] cfg_req_wdata;
  logic [3:0]   cfg_rsp_valid;
  logic [3:0]   cfg_rsp_error;
  logic [223:0] cfg_rsp_rdata;
  logic [31:0]  ecc_corrected;
  logic [31:0]  ecc_uncorrectable;
  logic [31:0]  ecc_saturated;
  logic [31:0]  ecc_lost;
  logic [55:0]  ecc_lost_header;
  logic [95:0]  ecc_lost_data;

  // RESET
  icm_reset_pipe u_reset_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (local_rst_n)
  );

  // RETURN AGGREGATOR
  icm_return_aggregator u_return_aggregator (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .enable          (cfg_enable),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .slice_ret_valid (slice_ret_valid),
    .slice_ret_ready (slice_ret_ready),
    .slice_ret_data  (slice_ret_data)
  );

  // REGISTER BLOCK
  icm_register_block u_register_block (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .ahb_rst_n         (rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .cfg_enable        (cfg_enable),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_op        (cfg_req_op),
    .cfg_req_port      (cfg_req_port),
    .cfg_req_bank      (cfg_req_bank),
    .cfg_req_word      (cfg_req_word),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_error     (cfg_rsp_error),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_saturated     (ecc_saturated),
    .ecc_lost          (ecc_lost),
    .ecc_lost_header   (ecc_lost_header),
    .ecc_lost_data     (ecc_lost_data)
  );

  // SCAN
  // The top's own chains are stitched in the layout.
  assign scan_out[3:0] = '0;

  // PARTITIONS
  // Partition s serves ingress ports 2s and 2s+1 and uses scan pins [4s+7:4s+4].
  icm_slice u_slice_sw (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .desc_valid        (desc_valid[1:0]),
    .desc_ready        (desc_ready[1:0]),
    .desc_data         (desc_data[127:0]),
    .grant_valid       (grant_valid[1:0]),
    .grant_mask        (grant_mask[7:0]),
    .ret_valid         (slice_ret_valid[1:0]),
    .ret_ready         (slice_ret_ready[1:0]),
    .ret_data          (slice_ret_data[45:0]),
    .cfg_enable        (cfg_enable),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_op        (cfg_req_op[1:0]),
    .cfg_req_port      (cfg_req_port[0]),
    .cfg_req_bank      (cfg_req_bank[1:0]),
    .cfg_req_word      (cfg_req_word[5:0]),
    .cfg_req_wdata     (cfg_req_wdata[27:0]),
    .cfg_rsp_valid     (cfg_rsp_valid[0]),
    .cfg_rsp_error     (cfg_rsp_error[0]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[55:0]),
    .ecc_corrected     (ecc_corrected[7:0]),
    .ecc_uncorrectable (ecc_uncorrectable[7:0]),
    .ecc_saturated     (ecc_saturated[7:0]),
    .ecc_lost          (ecc_lost[7:0]),
    .ecc_lost_header   (ecc_lost_header[13:0]),
    .ecc_lost_data     (ecc_lost_data[23:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  icm_slice u_slice_nw (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .desc_valid        (desc_valid[3:2]),
    .desc_ready        (desc_ready[3:2]),
    .desc_data         (desc_data[255:128]),
    .grant_valid       (grant_valid[3:2]),
    .grant_mask        (grant_mask[15:8]),
    .ret_valid         (slice_ret_valid[3:2]),
    .ret_ready         (slice_ret_ready[3:2]),
    .ret_data          (slice_ret_data[91:46]),
    .cfg_enable        (cfg_enable),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_op        (cfg_req_op[3:2]),
    .cfg_req_port      (cfg_req_port[1]),
    .cfg_req_bank      (cfg_req_bank[3:2]),
    .cfg_req_word      (cfg_req_word[11:6]),
    .cfg_req_wdata     (cfg_req_wdata[55:28]),
    .cfg_rsp_valid     (cfg_rsp_valid[1]),
    .cfg_rsp_error     (cfg_rsp_error[1]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[111:56]),
    .ecc_corrected     (ecc_corrected[15:8]),
    .ecc_uncorrectable (ecc_uncorrectable[15:8]),
    .ecc_saturated     (ecc_saturated[15:8]),
    .ecc_lost          (ecc_lost[15:8]),
    .ecc_lost_header   (ecc_lost_header[27:14]),
    .ecc_lost_data     (ecc_lost_data[47:24]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  icm_slice u_slice_se (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .desc_valid        (desc_valid[5:4]),
    .desc_ready        (desc_ready[5:4]),
    .desc_data         (desc_data[383:256]),
    .grant_valid       (grant_valid[5:4]),
    .grant_mask        (grant_mask[23:16]),
    .ret_valid         (slice_ret_valid[5:4]),
    .ret_ready         (slice_ret_ready[5:4]),
    .ret_data          (slice_ret_data[137:92]),
    .cfg_enable        (cfg_enable),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_op        (cfg_req_op[5:4]),
    .cfg_req_port      (cfg_req_port[2]),
    .cfg_req_bank      (cfg_req_bank[5:4]),
    .cfg_req_word      (cfg_req_word[17:12]),
    .cfg_req_wdata     (cfg_req_wdata[83:56]),
    .cfg_rsp_valid     (cfg_rsp_valid[2]),
    .cfg_rsp_error     (cfg_rsp_error[2]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[167:112]),
    .ecc_corrected     (ecc_corrected[23:16]),
    .ecc_uncorrectable (ecc_uncorrectable[23:16]),
    .ecc_saturated     (ecc_saturated[23:16]),
    .ecc_lost          (ecc_lost[23:16]),
    .ecc_lost_header   (ecc_lost_header[41:28]),
    .ecc_lost_data     (ecc_lost_data[71:48]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  icm_slice u_slice_ne (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .desc_valid        (desc_valid[7:6]),
    .desc_ready        (desc_ready[7:6]),
    .desc_data         (desc_data[511:384]),
    .grant_valid       (grant_valid[7:6]),
    .grant_mask        (grant_mask[31:24]),
    .ret_valid         (slice_ret_valid[7:6]),
    .ret_ready         (slice_ret_ready[7:6]),
    .ret_data          (slice_ret_data[183:138]),
    .cfg_enable        (cfg_enable),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_op        (cfg_req_op[7:6]),
    .cfg_req_port      (cfg_req_port[3]),
    .cfg_req_bank      (cfg_req_bank[7:6]),
    .cfg_req_word      (cfg_req_word[23:18]),
    .cfg_req_wdata     (cfg_req_wdata[111:84]),
    .cfg_rsp_valid     (cfg_rsp_valid[3]),
    .cfg_rsp_error     (cfg_rsp_error[3]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[223:168]),
    .ecc_corrected     (ecc_corrected[31:24]),
    .ecc_uncorrectable (ecc_uncorrectable[31:24]),
    .ecc_saturated     (ecc_saturated[31:24]),
    .ecc_lost          (ecc_lost[31:24]),
    .ecc_lost_header   (ecc_lost_header[55:42]),
    .ecc_lost_data     (ecc_lost_data[95:72]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

endmodule
