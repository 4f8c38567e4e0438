// AHB-Lite register block: pool sizes, initialization, pool-word window and error counters.
module icm_register_block (
  input  logic         clk,
  input  logic         rst_n,              // from the reset pipeline
  input  logic         ahb_rst_n,          // at the pin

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

  output logic         cfg_enable,
  output logic [3:0]   cfg_req_valid,      // partition s at bit s
  output logic [7:0]   cfg_req_op,         // partition s at [2s+1:2s]
  output logic [3:0]   cfg_req_port,
  output logic [7:0]   cfg_req_bank,
  output logic [23:0]  cfg_req_word,       // partition s at [6s+5:6s]
  output logic [111:0] cfg_req_wdata,      // partition s at [28s+27:28s]
  input  logic [3:0]   cfg_rsp_valid,
  input  logic [3:0]   cfg_rsp_error,
  input  logic [223:0] cfg_rsp_rdata,      // partition s at [56s+55:56s]

  input  logic [31:0]  ecc_corrected,      // partition s at [8s+7:8s]
  input  logic [31:0]  ecc_uncorrectable,
  input  logic [31:0]  ecc_saturated,
  input  logic [31:0]  ecc_lost,
  input  logic [55:0]  ecc_lost_header,    // ingress port q at [7q+6:7q]
  input  logic [95:0]  ecc_lost_data       // ingress port q at [12q+11:12q]
);

  localparam logic [31:0] ID_VALUE = 32'h4943_4D01;

  // Word addresses (byte address / 4)
  localparam logic [13:0] ID_INDEX = 14'h0000;
  localparam logic [13:0] STATUS_INDEX = 14'h0001;
  localparam logic [13:0] COMMAND_INDEX = 14'h0002;
  localparam logic [13:0] ERR_CORRECTED_INDEX = 14'h0004;
  localparam logic [13:0] ERR_UNCORRECTABLE_INDEX = 14'h0005;
  localparam logic [13:0] ERR_SATURATED_INDEX = 14'h0006;
  localparam logic [13:0] ERR_LOST_INDEX = 14'h0007;
  localparam logic [13:0] ERR_LOST_HEADER_INDEX = 14'h0008;
  localparam logic [13:0] ERR_LOST_DATA_INDEX = 14'h0009;
  localparam logic [13:0] DEDICATED_INDEX = 14'h0010;
  localparam logic [13:0] SHARED_INDEX = 14'h0018;
  localparam logic [13:0] WINDOW_ADDRESS_INDEX = 14'h0020;
  localparam logic [13:0] WINDOW_DATA_INDEX = 14'h0022;
  localparam logic [13:0] WINDOW_WRITE_INDEX = 14'h0023;
  localparam logic [13:0] WINDOW_INVERT_INDEX = 14'h0024;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_INVERT = 2'd2;
  localparam logic [1:0] OP_SHARED = 2'd3;

  logic [13:0]  register_index;
  logic         register_write;
  logic [31:0]  register_rdata;
  logic         window_start;
  logic         window_done;
  logic         window_error;
  logic [31:0]  window_rdata;

  logic [27:0]  dedicated [8];             // as read back
  logic [27:0]  shared [8];
  logic [27:0]  dedicated_size [8];        // as used by initialization
  logic [27:0]  shared_size [8];
  logic [10:0]  window_address;

  logic         init_start;
  logic         init_capture;
  logic         init_started;
  logic         init_busy;
  logic         init_done;
  logic         init_issue;
  logic [9:0]   init_step;
  logic [3:0]   response_valid;

  logic [31:0]  corrected_count;
  logic [31:0]  uncorrectable_count;
  logic [31:0]  saturated_count;
  logic [31:0]  lost_count;
  logic [31:0]  lost_header_count;
  logic [31:0]  lost_data_count;

  logic [1:0]   window_partition;
  logic [1:0]   window_op;
  logic [27:0]  window_wdata;
  logic [55:0]  window_word;

  logic         command_valid [4];
  logic [1:0]   command_op;
  logic         command_port;
  logic [1:0]   command_bank;
  logic [5:0]   command_word;
  logic [27:0]  command_wdata [4];

  // AHB-LITE SLAVE
  icm_ahb_slave u_ahb_slave (
    .clk            (clk),
    .rst_n          (ahb_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .register_index (register_index),
    .register_write (register_write),
    .register_rdata (register_rdata),
    .init_started   (init_started),
    .init_busy      (init_busy),
    .window_start   (window_start),
    .window_done    (window_done),
    .window_error   (window_error),
    .window_rdata   (window_rdata)
  );

  // SIZE AND WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        dedicated[i] <= '0;
        shared[i] <= '0;
      end
      window_address <= '0;
    end else if (register_write) begin
      for (int i = 0; i < 8; i++) begin
        if (register_index == DEDICATED_INDEX + 14'(i)) begin
          dedicated[i] <= ahb_hwdata[27:0];
        end
        if (register_index == SHARED_INDEX + 14'(i)) begin
          shared[i] <= ahb_hwdata[27:0];
        end
      end
      if (register_index == WINDOW_ADDRESS_INDEX) begin
        window_address <= ahb_hwdata[10:0];
      end
    end
  end

  // Initialization works from a copy taken in the cycle after the command, so that sizes written
  // while it runs reach only the registers that are read back.
  always_ff @(posedge clk) begin
    if (init_capture) begin
      for (int i = 0; i < 8; i++) begin
        dedicated_size[i] <= dedicated[i];
        shared_size[i] <= shared[i];
      end
    end
  end

  assign init_start = register_write && register_index == COMMAND_INDEX && ahb_hwdata[0];

  // READ MULTIPLEXER
  always_comb begin
    register_rdata = '0;
    case (register_index)
      ID_INDEX:                register_rdata = ID_VALUE;
      STATUS_INDEX:            register_rdata = {30'd0, init_busy, init_done};
      ERR_CORRECTED_INDEX:     register_rdata = corrected_count;
      ERR_UNCORRECTABLE_INDEX: register_rdata = uncorrectable_count;
      ERR_SATURATED_INDEX:     register_rdata = saturated_count;
      ERR_LOST_INDEX:          register_rdata = lost_count;
      ERR_LOST_HEADER_INDEX:   register_rdata = lost_header_count;
      ERR_LOST_DATA_INDEX:     register_rdata = lost_data_count;
      WINDOW_ADDRESS_INDEX:    register_rdata = {21'd0, window_address};
      default: begin
        if (register_index[13:4] == DEDICATED_INDEX[13:4]) begin
          register_rdata = {4'd0, register_index[3] ? shared[register_index[2:0]] : dedicated[register_index[2:0]]};
        end
      end
    endcase
  end

  // INITIALIZATION
  icm_init_sequencer u_init_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (init_start),
    .response   (response_valid),
    .started    (init_started),
    .capture    (init_capture),
    .busy       (init_busy),
    .done       (init_done),
    .issue      (init_issue),
    .issue_step (init_step)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= init_done;
    end
  end

  // WINDOW
  // Ingress port q of the window is port q[0] of partition q[2:1], and its egress port picks bank and word.
  assign window_partition = window_address[2:1];
  assign window_word = cfg_rsp_rdata[56*window_partition +: 56];
  assign window_done = response_valid[window_partition];
  assign window_error = cfg_rsp_error[window_partition];
  assign window_rdata = register_index == WINDOW_DATA_INDEX ? window_word[55:24] : {8'd0, window_word[23:0]};

  always_comb begin
    case (register_index)
      WINDOW_WRITE_INDEX:  window_op = OP_WRITE;
      WINDOW_INVERT_INDEX: window_op = OP_INVERT;
      default:             window_op = OP_READ;
    endcase
  end

  always_comb begin
    if (window_op == OP_INVERT) begin
      window_wdata = {13'd0, ahb_hwdata[14:8], 1'b0, ahb_hwdata[6:0]};
    end else begin
      window_wdata = ahb_hwdata[27:0];
    end
  end

  // CONFIGURATION MASTERS
  // Initialization and the window never share a master, because window accesses wait while initialization is busy.
  always_comb begin
    if (init_busy) begin
      command_op = init_step[9] ? OP_SHARED : OP_WRITE;
      command_port = init_step[9] ? init_step[0] : init_step[8];
      command_bank = init_step[7:6];
      command_word = init_step[5:0];
    end else begin
      command_op = window_op;
      command_port = window_address[0];
      command_bank = window_address[4:3];
      command_word = {window_address[7:5], window_address[10:8]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_partition
    always_comb begin
      if (init_busy) begin
        command_valid[s] = init_issue;
        command_wdata[s] = init_step[9] ? shared_size[2*s + init_step[0]] : dedicated_size[init_step[2:0]];
      end else begin
        command_valid[s] = window_start && window_partition == 2'(s);
        command_wdata[s] = window_wdata;
      end
    end

    icm_config_master u_config_master (
      .clk            (clk),
      .rst_n          (rst_n),
      .command_valid  (command_valid[s]),
      .command_op     (command_op),
      .command_port   (command_port),
      .command_bank   (command_bank),
      .command_word   (command_word),
      .command_wdata  (command_wdata[s]),
      .response_valid (response_valid[s]),
      .cfg_req_valid  (cfg_req_valid[s]),
      .cfg_req_op     (cfg_req_op[2*s +: 2]),
      .cfg_req_port   (cfg_req_port[s]),
      .cfg_req_bank   (cfg_req_bank[2*s +: 2]),
      .cfg_req_word   (cfg_req_word[6*s +: 6]),
      .cfg_req_wdata  (cfg_req_wdata[28*s +: 28]),
      .cfg_rsp_valid  (cfg_rsp_valid[s])
    );
  end

  // ERROR COUNTERS
  icm_error_counters u_error_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_saturated       (ecc_saturated),
    .ecc_lost            (ecc_lost),
    .ecc_lost_header     (ecc_lost_header),
    .ecc_lost_data       (ecc_lost_data),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .saturated_count     (saturated_count),
    .lost_count          (lost_count),
    .lost_header_count   (lost_header_count),
    .lost_data_count     (lost_data_count)
  );

endmodule
