`timescale 1ns/1ps

package icm_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID                = 16'h0000;
  localparam logic [15:0] ADDR_STATUS            = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND           = 16'h0008;
  localparam logic [15:0] ADDR_ERR_CORRECTED     = 16'h0010;
  localparam logic [15:0] ADDR_ERR_UNCORRECTABLE = 16'h0014;
  localparam logic [15:0] ADDR_ERR_SATURATED     = 16'h0018;
  localparam logic [15:0] ADDR_ERR_LOST          = 16'h001C;
  localparam logic [15:0] ADDR_ERR_LOST_HEADER   = 16'h0020;
  localparam logic [15:0] ADDR_ERR_LOST_DATA     = 16'h0024;
  localparam logic [15:0] ADDR_DEDICATED         = 16'h0040;
  localparam logic [15:0] ADDR_SHARED            = 16'h0060;
  localparam logic [15:0] ADDR_WINDOW_ADDRESS    = 16'h0080;
  localparam logic [15:0] ADDR_WINDOW_HEADER     = 16'h0084;
  localparam logic [15:0] ADDR_WINDOW_DATA       = 16'h0088;
  localparam logic [15:0] ADDR_WINDOW_WRITE      = 16'h008C;
  localparam logic [15:0] ADDR_WINDOW_INVERT     = 16'h0090;

  localparam logic [31:0] ID_VALUE = 32'h4943_4D01;

  // CASE OPCODES
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WAIT       = 8'h01;
  localparam logic [7:0] OP_AHB_WRITE  = 8'h02;
  localparam logic [7:0] OP_AHB_READ   = 8'h03;
  localparam logic [7:0] OP_DESC       = 8'h04;
  localparam logic [7:0] OP_RET        = 8'h05;
  localparam logic [7:0] OP_DRAIN      = 8'h06;
  localparam logic [7:0] OP_RESET      = 8'h07;
  localparam logic [7:0] OP_INIT       = 8'h08;
  localparam logic [7:0] OP_CHECK_IDLE = 8'h09;

  // FIELD PACKING
  function automatic logic [15:0] message(int egress, int channel, int header, int data);
    return {1'b1, egress[4:0], channel[2:0], header[1:0], data[4:0]};
  endfunction

  function automatic logic [20:0] credit_return(int ingress, int channel, int header, int data);
    return {ingress[2:0], channel[2:0], header[4:0], data[9:0]};
  endfunction

  function automatic logic [31:0] size_word(int header, int data);
    return {4'b0, data[15:0], header[11:0]};
  endfunction

  function automatic logic [31:0] window_address(int ingress, int egress, int channel);
    return {21'b0, channel[2:0], egress[4:0], ingress[2:0]};
  endfunction

  function automatic logic [31:0] invert_bits(int bit_a, bit enable_a, int bit_b, bit enable_b);
    return {17'b0, enable_b, bit_b[5:0], 1'b0, enable_a, bit_a[5:0]};
  endfunction

  // Pool key within one ingress port: {egress port, channel}.
  function automatic int pool_key(int egress, int channel);
    return egress * 8 + channel;
  endfunction

endpackage
